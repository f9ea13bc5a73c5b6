#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import memory_fault

root = memory_fault.root
plusarg = "+test=reset_edges"
skew_ns = 0.3
jobs = 4
run_limit_s = 120

# the reset state of the other domain, which falls asynchronously with that domain's reset pin
skewed = [("af_reg_port.v", "core_alive"), ("af_reg_bank.v", "port_alive")]

# The run simulates less than a millisecond, so the C++ is built without optimization, which takes a third off the
# build, most of the time of a variant.
unoptimized = ["-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]


class Failure(Exception):
    pass


# verilog text
def blank_comments(text):
    out = list(text)
    pos = 0
    while pos < len(text):
        if text.startswith("//", pos):
            stop = text.find("\n", pos)
            stop = len(text) if stop < 0 else stop
        elif text.startswith("/*", pos):
            stop = text.find("*/", pos)
            if stop < 0:
                raise Failure("unterminated block comment")
            stop += 2
        elif text[pos] == '"':
            stop = pos + 1
            while stop < len(text) and text[stop] != '"':
                stop += 2 if text[stop] == "\\" else 1
            pos = stop + 1
            continue
        else:
            pos += 1
            continue
        for i in range(pos, stop):
            if out[i] != "\n":
                out[i] = " "
        pos = stop
    return "".join(out)


word_pattern = re.compile(r"[A-Za-z_][\w$]*")


class Scanner:
    def __init__(self, text, name):
        self.text = text
        self.name = name

    def error(self, pos, message):
        line = self.text.count("\n", 0, pos) + 1
        raise Failure(f"{self.name} line {line}: {message}")

    def skip(self, pos):
        while pos < len(self.text) and self.text[pos].isspace():
            pos += 1
        return pos

    def word(self, pos):
        match = word_pattern.match(self.text, pos)
        return match.group(0) if match else None

    def balanced(self, pos, opening="(", closing=")"):
        if self.text[pos] != opening:
            self.error(pos, f"expected {opening}")
        depth = 0
        for i in range(pos, len(self.text)):
            if self.text[i] == opening:
                depth += 1
            elif self.text[i] == closing:
                depth -= 1
                if depth == 0:
                    return i + 1
        self.error(pos, f"unbalanced {opening}")

    def semicolon(self, pos):
        depth = 0
        for i in range(pos, len(self.text)):
            if self.text[i] in "([{":
                depth += 1
            elif self.text[i] in ")]}":
                depth -= 1
            elif self.text[i] == ";" and depth == 0:
                return i + 1
        self.error(pos, "statement without ;")

    def matching(self, pos, opening, closing):
        depth = 0
        for match in re.compile(rf"\b({opening}|{closing})\b").finditer(self.text, pos):
            depth += 1 if match.group(1) == opening else -1
            if depth == 0:
                return match.end()
        self.error(pos, f"{opening} without {closing}")

    def control(self, pos):
        pos = self.skip(pos)
        if self.text[pos] == "@":
            pos = self.skip(pos + 1)
            if self.text[pos] == "*":
                return pos + 1
            if self.text[pos] == "(":
                return self.balanced(pos)
            return pos + len(self.word(pos) or self.error(pos, "bad event control"))
        if self.text[pos] == "#":
            pos = self.skip(pos + 1)
            if self.text[pos] == "(":
                return self.balanced(pos)
            match = re.compile(r"[\w.]+").match(self.text, pos)
            return match.end() if match else self.error(pos, "bad delay")
        return pos

    def statement(self, pos):
        pos = self.skip(pos)
        if self.text[pos] in "@#":
            return self.statement(self.control(pos))
        word = self.word(pos)
        if word == "begin":
            return self.matching(pos, "begin", "end")
        if word == "fork":
            return self.matching(pos, "fork", r"join(?:_any|_none)?")
        if word in ("case", "casez", "casex"):
            return self.matching(pos, word, "endcase")
        if word == "if":
            pos = self.statement(self.balanced(self.skip(pos + 2)))
            after = self.skip(pos)
            if self.word(after) == "else":
                return self.statement(after + 4)
            return pos
        if word in ("for", "while", "repeat"):
            return self.statement(self.balanced(self.skip(pos + len(word))))
        if word == "forever":
            return self.statement(pos + len(word))
        return self.semicolon(pos)

    # assignments of an always block
    def label(self, pos):
        after = self.skip(pos)
        if after < len(self.text) and self.text[after] == ":" and self.text[after:after + 2] != "::":
            after = self.skip(after + 1)
            return after + len(self.word(after) or self.error(after, "bad block label"))
        return pos

    def item_labels(self, pos):
        depth = 0
        choices = 0
        for i in range(pos, len(self.text)):
            if self.text[i] in "([{":
                depth += 1
            elif self.text[i] in ")]}":
                depth -= 1
            elif depth == 0 and self.text[i] == "?":
                choices += 1
            elif depth == 0 and self.text[i] == ":":
                if choices == 0:
                    return i
                choices -= 1
            elif depth == 0 and self.text[i] == ";":
                break
        self.error(pos, "case item without :")

    def assignments(self, pos, depends, guarded, found):
        pos = self.skip(pos)
        if self.text[pos] == ";":
            return pos + 1
        word = self.word(pos)
        if word == "begin":
            pos = self.label(pos + len(word))
            while True:
                pos = self.skip(pos)
                if pos >= len(self.text):
                    self.error(pos, "begin without end")
                if self.word(pos) == "end":
                    return self.label(pos + 3)
                pos = self.assignments(pos, depends, guarded, found)
        if word == "if":
            condition = self.skip(pos + 2)
            pos = self.balanced(condition)
            inner = guarded or depends(self.text[condition:pos])
            pos = self.assignments(pos, depends, inner, found)
            after = self.skip(pos)
            if self.word(after) == "else":
                return self.assignments(after + 4, depends, inner, found)
            return pos
        if word in ("case", "casez", "casex"):
            selector = self.skip(pos + len(word))
            pos = self.balanced(selector)
            inner = guarded or depends(self.text[selector:pos])
            while True:
                pos = self.skip(pos)
                if pos >= len(self.text):
                    self.error(pos, "case without endcase")
                item = self.word(pos)
                if item == "endcase":
                    return pos + len(item)
                if item == "default":
                    pos = self.skip(pos + len(item))
                    if self.text[pos] == ":":
                        pos += 1
                    pos = self.assignments(pos, depends, inner, found)
                else:
                    colon = self.item_labels(pos)
                    pos = self.assignments(colon + 1, depends, inner or depends(self.text[pos:colon]), found)
        if word in ("for", "while", "repeat"):
            header = self.skip(pos + len(word))
            pos = self.balanced(header)
            return self.assignments(pos, depends, guarded or depends(self.text[header:pos]), found)
        if word in ("fork", "forever", "wait", "disable") or self.text[pos] in "@#":
            self.error(pos, f"cannot split a block with '{word or self.text[pos]}'")

        stop = self.semicolon(pos)
        piece = self.text[pos:stop]
        if piece.startswith("$"):
            return stop
        match = re.match(r"([A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)*(<=|=)(?!=)", piece)
        if not match:
            self.error(pos, f"cannot read the statement '{' '.join(piece.split())}'")
        found.append({"start": pos, "stop": stop, "target": match.group(1), "guarded": guarded or depends(piece),
                      "blocking": match.group(2) == "="})
        return stop


def module_items(text, name, module):
    scanner = Scanner(text, name)
    match = re.search(rf"\bmodule\s+{module}\b", text)
    if not match:
        raise Failure(f"{name}: no module {module}")
    pos = scanner.skip(match.end())
    if text[pos] == "#":
        pos = scanner.skip(scanner.balanced(scanner.skip(pos + 1)))
    if text[pos] == "(":
        pos = scanner.skip(scanner.balanced(pos))
    if text[pos] != ";":
        scanner.error(pos, "module header without ;")
    body = pos + 1
    items = []
    pos = body
    while True:
        pos = scanner.skip(pos)
        if pos >= len(text):
            scanner.error(pos, "no endmodule")
        word = scanner.word(pos)
        if word == "endmodule":
            break
        if word in ("always", "always_ff", "always_comb", "always_latch", "initial", "final"):
            stop = scanner.statement(scanner.control(pos + len(word)))
            kind = "always"
        elif word in ("function", "task", "generate", "specify"):
            stop = scanner.matching(pos, word, "end" + word)
            kind = word
        elif word == "assign":
            stop = scanner.semicolon(pos)
            kind = "assign"
        elif word in ("wire", "reg", "logic", "integer", "real", "genvar", "localparam", "parameter", "input",
                      "output", "inout", "tri", "supply0", "supply1"):
            stop = scanner.semicolon(pos)
            kind = "net" if word in ("wire", "tri") else "declaration"
        elif word:
            stop = scanner.semicolon(pos)
            if not re.match(rf"{word}\s*(#\s*\(.*\)\s*)?[A-Za-z_][\w$]*\s*\(", text[pos:stop], re.S):
                scanner.error(pos, f"cannot read the statement at '{word}'")
            kind = "instance"
        else:
            scanner.error(pos, "cannot read the module body")
        items.append({"kind": kind, "start": pos, "stop": stop, "line": text.count("\n", 0, pos) + 1})
        pos = stop
    return body, items


def reads(text, signal):
    return re.search(rf"(?<![\w$.]){re.escape(signal)}(?![\w$])", text) is not None


def substitute(text, names):
    for name, late in names.items():
        text = re.sub(rf"(?<![\w$.]){re.escape(name)}(?![\w$])", late, text)
    return text


def net_assignment(item_text):
    # a continuous assignment, as assign or as a net declared with a value
    match = re.match(r"\s*assign\s+([A-Za-z_][\w$]*)\s*=(.*);\s*$", item_text, re.S)
    if match:
        return match.group(1), match.group(2)
    match = re.match(r"\s*(?:wire|tri)\b\s*(?:signed\b)?\s*(\[[^\]]*\])?\s*([A-Za-z_][\w$]*)\s*=(.*);\s*$", item_text, re.S)
    if match:
        return match.group(2), match.group(3)
    return None, None


def width_of(text, name):
    pattern = rf"\b(?:wire|tri|logic|output)\b\s*(?:wire\s*)?(?:signed\s*)?(\[[^\]]*\])?\s*(?:[\w$]+\s*,\s*)*{re.escape(name)}\b"
    match = re.search(pattern, text)
    if not match:
        raise Failure(f"no declaration of {name}")
    return match.group(1) or ""


def instance_name(scanner, start, stop):
    pos = scanner.skip(start + len(scanner.word(start)))
    if scanner.text[pos] == "#":
        pos = scanner.skip(scanner.balanced(scanner.skip(pos + 1)))
    return scanner.word(pos)


def assigned(item_text):
    names = []
    for match in re.finditer(r"([A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)*<?=(?!=)", item_text):
        if match.group(1) not in names and match.group(1) not in ("if", "else"):
            names.append(match.group(1))
    return names


# blocks that read the signal, straight or through continuous assignments
def readers(name, text, signal):
    stripped = blank_comments(text)
    module = Path(name).stem
    body, items = module_items(stripped, name, module)
    if not re.search(rf"\binput\b\s*(?:wire\s*)?(?:\[[^\]]*\])?\s*{re.escape(signal)}\b", stripped):
        raise Failure(f"{name}: {signal} is not an input of {module}")

    dependent = {}
    changed = True
    while changed:
        changed = False
        for item in items:
            if item["kind"] not in ("assign", "net"):
                continue
            wire, expression = net_assignment(stripped[item["start"]:item["stop"]])
            if wire and wire not in dependent and (reads(expression, signal) or any(reads(expression, w) for w in dependent)):
                dependent[wire] = (item, expression)
                changed = True

    blocks = []
    for item in items:
        if item["kind"] in ("always", "instance", "function", "task", "generate"):
            piece = stripped[item["start"]:item["stop"]]
            if reads(piece, signal) or any(reads(piece, w) for w in dependent):
                if item["kind"] == "instance":
                    label = "instance " + instance_name(Scanner(stripped, name), item["start"], item["stop"])
                else:
                    label = f"the {item['kind']} block at line {item['line']} ({', '.join(assigned(piece)) or 'no assignment'})"
                blocks.append(dict(item, label=label))
    if not blocks:
        raise Failure(f"{name}: no always block or instance reads {signal}")
    return stripped, body, blocks, dependent


# registers of an always block that load under a condition or a value that reads the signal
def split_targets(stripped, name, block, signal, dependent):
    scanner = Scanner(stripped, name)
    word = scanner.word(block["start"])
    if word not in ("always", "always_ff", "always_comb", "always_latch"):
        return [], []
    found = []
    stop = scanner.assignments(scanner.control(block["start"] + len(word)),
                               lambda piece: reads(piece, signal) or any(reads(piece, w) for w in dependent),
                               False, found)
    if stop != block["stop"]:
        scanner.error(stop, "cannot read the statements of the always block to its end")
    targets = []
    for assignment in found:
        if assignment["target"] not in targets:
            targets.append(assignment["target"])
    guarded = [target for target in targets if any(a["guarded"] for a in found if a["target"] == target)]
    if len(targets) < 2 or not guarded:
        return found, []

    # a blocking assignment may feed others in its block, which a split would cut
    blocking = [a for a in found if a["blocking"]]
    if blocking:
        scanner.error(blocking[0]["start"], f"cannot split {block['label']}, it assigns {blocking[0]['target']} with =")
    return found, guarded


def without(stripped, block, found, kept):
    text = stripped[block["start"]:block["stop"]]
    for assignment in sorted(found, key=lambda a: a["start"], reverse=True):
        if assignment["target"] not in kept:
            start = assignment["start"] - block["start"]
            stop = assignment["stop"] - block["start"]
            text = text[:start] + ";" + "\n" * text.count("\n", start, stop) + text[stop:]
    return text


def late_names(signal, dependent):
    names = {signal: signal + "_late"}
    names.update({wire: wire + "_late" for wire in dependent})
    return names


def variant_text(stripped, body, edits, dependent, signal):
    names = late_names(signal, dependent)
    edits = list(edits)
    for wire, (item, expression) in dependent.items():
        copy = f"\n  wire {width_of(stripped, wire)} {wire}_late;\n  assign {wire}_late = {substitute(expression, names).strip()};"
        edits.append((item["stop"], item["stop"], copy))
    edits.append((body, body, f"\n  wire {names[signal]};\n  assign #{skew_ns} {names[signal]} = {signal};\n"))
    text = stripped
    for start, stop, new in sorted(edits, key=lambda edit: (edit[0], edit[1]), reverse=True):
        text = text[:start] + new + text[stop:]
    return text


def variants(rtl):
    found = []
    for name, signal in skewed:
        path = rtl / name
        if not path.is_file():
            raise Failure(f"{path} not found")
        original = path.read_text()
        stripped, body, blocks, dependent = readers(name, original, signal)
        names = late_names(signal, dependent)
        seen = set()
        for block in blocks:
            others = [other for other in blocks if other is not block]
            for late_blocks, how in (([block], "only in"), (others, "everywhere but in")):
                key = frozenset(late["start"] for late in late_blocks)
                if not late_blocks or key in seen:
                    continue
                seen.add(key)
                edits = [(late["start"], late["stop"], substitute(stripped[late["start"]:late["stop"]], names))
                         for late in late_blocks]
                text = variant_text(stripped, body, edits, dependent, signal)
                title = f"{name}: {signal} {skew_ns} ns late {how} {block['label']}"
                found.append((title, name, text))

            # the block split in two by target, one copy late
            assignments, targets = split_targets(stripped, name, block, signal, dependent)
            registers = {a["target"] for a in assignments}
            splits = set()
            for target in targets:
                for late, how in (({target}, f"only for {target} in"), (registers - {target}, f"in all but {target} of")):
                    if frozenset(late) in splits:
                        continue
                    splits.add(frozenset(late))
                    copies = (substitute(without(stripped, block, assignments, late), names) + "\n\n  "
                              + without(stripped, block, assignments, registers - late))
                    text = variant_text(stripped, body, [(block["start"], block["stop"], copies)], dependent, signal)
                    title = f"{name}: {signal} {skew_ns} ns late {how} {block['label']}"
                    found.append((title, name, text))
    return found


# build and run
def build(rtl, out):
    design = json.loads((root / "design.json").read_text())
    try:
        return memory_fault.build(design["bench"]["top"], design["bench"]["files"], rtl, out, threads=1,
                                  options=unoptimized)
    except memory_fault.Failure as failure:
        raise Failure(str(failure))


def simulate(binary, log):
    design = json.loads((root / "design.json").read_text())
    command = [str(binary), "+verilator+seed+1", plusarg, f"+period_ns={design['clocks'][0]['period_ns']}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=run_limit_s)
        except subprocess.TimeoutExpired:
            return False, f"ran past {run_limit_s} s"
    lines = log.read_text().splitlines()
    errors = [line for line in lines if "Assertion failed" in line or re.search(r"\bERROR\b", line)
              or line.startswith("%Error")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    passed = result.returncode == 0 and not errors and verdicts[-1:] == ["BENCH PASS"]
    detail = errors[0] if errors else verdicts[-1] if verdicts else f"exit status {result.returncode}, no verdict"
    if len(errors) > 1:
        detail += f" (and {len(errors) - 1} more)"
    return passed, detail


def trial(source, out, title, name, text):
    design = json.loads((root / "design.json").read_text())
    rtl = out / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    for file in design["files"]:
        shutil.copy(source / Path(file).name, rtl / Path(file).name)
    if name:
        (rtl / name).write_text(text)
    try:
        binary = build(rtl, out / "build")
    except Failure as failure:
        return title, False, str(failure)
    passed, detail = simulate(binary, out / "run.log")
    return title, passed, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL, a copy for a mutant")
    parser.add_argument("--out", default=str(root / "build/tests/reset_skew"))
    args = parser.parse_args()
    rtl = Path(args.rtl).resolve()
    out = Path(args.out).resolve()
    began = time.monotonic()
    try:
        found = variants(rtl)
    except Failure as failure:
        print(f"FAIL reset skew test: {failure}")
        return 1

    # the copy as given comes first, so that a failure of the bench itself is told apart from one of a variant
    found.insert(0, ("unchanged RTL", None, None))
    folders = [out / f"variant{number}" for number in range(len(found))]
    for folder in folders:
        shutil.rmtree(folder, ignore_errors=True)
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda entry, folder: trial(rtl, folder, *entry), found, folders))
    for (title, passed, detail), folder in zip(results, folders):
        print(f"{'pass' if passed else 'FAIL'}  {title}: {detail} [{folder.name}]")
    missed = [title for title, passed, _ in results if not passed]
    print(f"reset skew test: {len(results) - len(missed)} of {len(results)} runs passed in "
          f"{time.monotonic() - began:.0f} s")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
