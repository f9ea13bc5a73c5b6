include = "signoff/pingtung_af.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/pingtung_af/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/pingtung_af/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/pingtung_af/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# power and drop over the recompress-measure loop alone, both lanes busy on full-scale noise: the
# workload bench's loop_start_ns and loop_end_ns figures
[power]
mode = "func"
from_ns = 102030
to_ns = 674488

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"

# register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_int*", "u_reg_bank.ack_int*"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_*", "u_reg_bank.core_rdata*"]
reason = "held address, write data and read data, stable while the request or acknowledge is high and used only after it has passed its synchronizer"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
to = ["u_core_reset.stage*", "u_core_alive.stage*", "u_port_reset.stage*", "u_port_alive.stage*"]
modes = ["func", "bist"]
reason = "each reset pin reaches only the reset pins of the reset synchronizers, which assert at once and release on their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset synchronizers are bypassed, so that every reset is driven from its pin during scan"

# hand-off views, committed as copies of what make views writes
[[rebuilt]]
committed = "views/pingtung_af.lef"
built = "build/views/pingtung_af.lef"

[[rebuilt]]
committed = "views/pingtung_af_*.lib"
built = "build/views/pingtung_af_*.lib"

[[rebuilt]]
committed = "views/pingtung_af_func.sdc"
built = "build/views/pingtung_af_func.sdc"

[[rebuilt]]
committed = "views/pingtung_af_bist.sdc"
built = "build/views/pingtung_af_bist.sdc"

[[rebuilt]]
committed = "views/pingtung_af_shift.sdc"
built = "build/views/pingtung_af_shift.sdc"
