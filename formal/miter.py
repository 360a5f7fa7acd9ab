#!/usr/bin/env python3
# ============================================================================
# miter.py : original and mutant joined into one miter
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FORMAL = os.path.join(ROOT, "formal")
PACKAGE = ["rtl/rse_pkg.sv", "rtl/mem/rse_clock_gate.sv", "rtl/mem/rse_key_sram.sv",
           "rtl/mem/rse_score_sram.sv", "rtl/mem/rse_queue_regfile.sv",
           "rtl/mem/rse_sync_reset.sv"]
FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
         "$dffsre", "$aldff", "$aldffe")

# Macro pins: outputs become shared free inputs, inputs are compared while used
MACROS = {
    "fakeram_256x128": {"out": {"rd_out": 128},
                        "in": {"clk": 1, "ce_in": 1, "we_in": 1, "addr_in": 8, "wd_in": 128},
                        "used": {"addr_in": "ce_in", "we_in": "ce_in", "wd_in": "ce_in & we_in"}},
    "fakeram7_128x64": {"out": {"rd_out": 64},
                        "in": {"clk": 1, "ce_in": 1, "we_in": 1, "addr_in": 7, "wd_in": 64},
                        "used": {"addr_in": "ce_in", "we_in": "ce_in", "wd_in": "ce_in & we_in"}},
    "fakeregfile_128x64": {"out": {"rdata_out": 64},
                           "in": {"rclk": 1, "wclk": 1, "ren_in": 1, "raddr_in": 7,
                                  "wen_in": 1, "waddr_in": 7, "wdata_in": 64, "wmask_in": 64},
                           "used": {"raddr_in": "ren_in", "waddr_in": "wen_in",
                                    "wdata_in": "wen_in", "wmask_in": "wen_in"}},
}


def sources(level, root):
    found = [os.path.join(root, f) for f in PACKAGE]
    for folder in ("rtl/partition", "rtl/engine") if level == "engine" else ("rtl/partition",):
        for name in sorted(os.listdir(os.path.join(root, folder))):
            if name.endswith(".sv"):
                found.append(os.path.join(root, folder, name))
    return found


def stubs(files, modules, prefix):
    """A cut module's file is replaced by its header alone, a blackbox."""
    result = []
    for path in files:
        text = open(path).read()
        found = [m for m in modules if re.search(rf"^module {m}\b", text, re.M)]
        if not found:
            result.append(path)
            continue
        start = re.search(rf"^module {found[0]}\b", text, re.M).start()
        end = text.index("\n);", start) + 4
        stub = f"{prefix}_{found[0]}_stub.sv"
        with open(stub, "w") as handle:
            handle.write(text[:end] + "\nendmodule\n")
        result.append(stub)
    return result


def yosys(script, log, work):
    path = log + ".ys"
    with open(path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", path], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"yosys failed, see {log}")


# ----------------------------------------------------------------------------
# RTLIL edits
# ----------------------------------------------------------------------------
def split(text):
    """Cell blocks as lists, every other line as it is."""
    items = []
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.strip().startswith("cell "):
            block = [line]
            while lines[index].strip() != "end":
                index += 1
                block.append(lines[index])
            items.append(block)
        else:
            items.append(line)
        index += 1
    return items


def connection(block, port):
    for line in block:
        words = line.strip().split(None, 2)
        if words[:2] == ["connect", "\\" + port]:
            return words[2]
    return None


def cut(path, out, modules=None):
    """Clock gates to flop enables, macros and cut modules to ports."""
    modules = modules or {}
    items = split(open(path).read())
    cells = [item for item in items if isinstance(item, list) and item[0].strip().startswith("cell ")]
    ports = [int(m.group(1)) for item in items if isinstance(item, str)
             for m in [re.search(r"\b(?:input|output) (\d+) ", item)] if m]
    port = max(ports, default=0)

    gates = {}
    for block in cells:
        if block[0].split()[1] == "\\ICGx1_ASAP7_75t_R":
            gates[connection(block, "GCLK")] = block

    added = []
    macros = []
    for number, (gclk, block) in enumerate(gates.items()):
        added += [f"  wire $gate_enable_{number}",
                  f"  cell $or $gate_or_{number}",
                  "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                  "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {connection(block, 'ENA')}",
                  f"    connect \\B {connection(block, 'SE')}",
                  f"    connect \\Y $gate_enable_{number}", "  end"]

    gated = 0
    for block in cells:
        kind = block[0].split()[1]
        if kind in FLOPS and connection(block, "CLK") in gates:
            if kind != "$dff":
                sys.exit(f"gated {kind} is not handled")
            number = list(gates).index(connection(block, "CLK"))
            source = connection(gates[connection(block, "CLK")], "CLK")
            block[0] = block[0].replace("$dff", "$dffe", 1)
            block.insert(1, "    parameter \\EN_POLARITY 1'1")
            for k, line in enumerate(block):
                if line.strip().startswith("connect \\CLK "):
                    block[k] = f"    connect \\CLK {source}"
            block.insert(len(block) - 1, f"    connect \\EN $gate_enable_{number}")
            gated += 1
        if kind.lstrip("\\") in MACROS:
            name = block[0].split(None, 2)[2]
            macros.append((name, kind.lstrip("\\"), block))
        if kind.lstrip("\\") in modules:
            macros.append((block[0].split(None, 2)[2], kind.lstrip("\\"), block))

    remaining = [block for block in cells if block not in gates.values()
                 and block not in [m[2] for m in macros]]
    # A cut module's pins take its instance name, a macro's its number
    number = 0
    for name, kind, block in macros:
        spec = modules.get(kind) or MACROS[kind]
        prefix = name.lstrip("\\") if kind in modules else f"m{number}"
        number += kind not in modules
        for pin, width in spec["out"].items():
            port += 1
            added.append(f"  wire width {width} input {port} \\{prefix}_{pin}")
            if connection(block, pin) is not None:
                added.append(f"  connect {connection(block, pin)} \\{prefix}_{pin}")
        for pin, width in spec["in"].items():
            port += 1
            added.append(f"  wire width {width} output {port} \\{prefix}_{pin}")
            if connection(block, pin) is not None:
                added.append(f"  connect \\{prefix}_{pin} {connection(block, pin)}")

    # Wires go ahead of the cells that use them
    wires = [line for line in added if line.startswith("  wire ")]
    rest = [line for line in added if not line.startswith("  wire ")]
    output = []
    for item in items:
        if isinstance(item, list):
            if item in remaining:
                output += item
        elif item.startswith("module ") and wires:
            output.append(item)
            output += wires
            wires = []
        elif item.strip() == "end" and rest:
            output += rest
            rest = []
            output.append(item)
        else:
            output.append(item)
    with open(out, "w") as handle:
        handle.write("\n".join(output))
    return len(gates), gated, [(name.lstrip("\\"), kind) for name, kind, _ in macros if kind not in modules]


def renamed(args):
    """Original names of the probed wires, by probe."""
    return {f"probe_{p.split('=')[0]}": p.split("=")[1] for p in args.probe}


def twin(q, probes):
    """The mutant's name of an original register, which a probe renames."""
    name, space, part = q[len("\\gold."):].partition(" ")
    return "\\gate." + probes.get(name, name) + space + part


def pair_start(path, out, probes):
    """Both copies start from one arbitrary state."""
    text = open(path).read().split("\n")
    flops = []
    index = 0
    while index < len(text):
        line = text[index]
        if line.strip().startswith("cell ") and line.split()[1] in FLOPS:
            block = []
            while text[index].strip() != "end":
                block.append(text[index])
                index += 1
            q = connection(block, "Q")
            width = int(re.search(r"parameter \\WIDTH (\d+)", "\n".join(block)).group(1))
            flops.append((q, width))
        index += 1
    gold = {q: width for q, width in flops if q.startswith("\\gold.")}
    gate = {q: width for q, width in flops if q.startswith("\\gate.")}
    pairs = [(q, twin(q, probes), w) for q, w in gold.items() if twin(q, probes) in gate]
    width = sum(w for _, _, w in pairs)
    added = ["  wire $start", "  wire $start_equal",
             "  cell $initstate $start_cell", "    connect \\Y $start", "  end",
             "  cell $eq $start_compare",
             "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
             f"    parameter \\A_WIDTH {width}", f"    parameter \\B_WIDTH {width}",
             "    parameter \\Y_WIDTH 1",
             "    connect \\A { " + " ".join(g for g, _, _ in reversed(pairs)) + " }",
             "    connect \\B { " + " ".join(m for _, m, _ in reversed(pairs)) + " }",
             "    connect \\Y $start_equal", "  end",
             "  cell $assume $start_assume",
             "    connect \\A $start_equal", "    connect \\EN $start", "  end"]
    wires = [line for line in added if line.startswith("  wire ")]
    cells = [line for line in added if not line.startswith("  wire ")]
    first = min(k for k, line in enumerate(text) if line.startswith("module "))
    last = max(k for k, line in enumerate(text) if line.strip() == "end")
    text[last:last] = cells if pairs else []
    text[first + 1:first + 1] = wires if pairs else []
    with open(out, "w") as handle:
        handle.write("\n".join(text))
    return len(pairs), width, len(gold) + len(gate) - 2 * len(pairs)


def share(path, out, probes):
    """The mutant reads the original's registers, and next values are compared."""
    items = split(open(path).read())
    flops = {}
    for item in items:
        if isinstance(item, list) and item[0].split()[1] in FLOPS:
            q = connection(item, "Q")
            if item[0].split()[1] != "$dff" and q.startswith(("\\gold.", "\\gate.")):
                sys.exit(f"{item[0].split()[1]} {q} is not handled")
            flops[q] = item
    gold = [q for q in flops if q.startswith("\\gold.")]
    gate = [q for q in flops if q.startswith("\\gate.")]
    pairs = [(q, twin(q, probes)) for q in gold if twin(q, probes) in flops]
    # A register that the mutant no longer reads is removed from its copy
    # and stays in the original alone. The mutant's state is still the
    # paired registers, so the claim is unchanged.
    if len(pairs) != len(gate):
        sys.exit(f"registers without a twin: {sorted(set(gate) - {m for _, m in pairs})}")
    single = sorted(set(gold) - {g for g, _ in pairs})

    widths = {g: int(re.search(r"parameter \\WIDTH (\d+)", "\n".join(flops[g])).group(1)) for g, _ in pairs}
    added = []
    for number, (g, m) in enumerate(pairs):
        added += [f"  connect {m} {g}",
                  f"  wire \\next_equal_{number}",
                  f"  cell $eq $next_compare_{number}",
                  "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                  f"    parameter \\A_WIDTH {widths[g]}", f"    parameter \\B_WIDTH {widths[g]}",
                  "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {connection(flops[g], 'D')}", f"    connect \\B {connection(flops[m], 'D')}",
                  f"    connect \\Y \\next_equal_{number}", "  end",
                  f"  cell $assert $next_assert_{number}",
                  f"    connect \\A \\next_equal_{number}", "    connect \\EN 1'1", "  end"]
    with open(out + ".pairs", "w") as handle:
        handle.write("".join(f"{number} {g}\n" for number, (g, _) in enumerate(pairs)))
    removed = [flops[m] for _, m in pairs]

    # The twins' wires lose their drivers, so their initial values go too
    lines = []
    for item in items:
        if isinstance(item, list):
            if any(item is block for block in removed):
                while lines and lines[-1].strip().startswith("attribute "):
                    lines.pop()
            else:
                lines += item
        elif item.strip().startswith("wire ") and item.split()[-1].startswith("\\gate."):
            k = len(lines)
            while k > 0 and lines[k - 1].strip().startswith("attribute "):
                k -= 1
            lines[k:] = [line for line in lines[k:] if not line.strip().startswith("attribute \\init ")]
            lines.append(item)
        else:
            lines.append(item)
    wires = [line for line in added if line.startswith("  wire ")]
    rest = [line for line in added if not line.startswith("  wire ")]
    first = min(k for k, line in enumerate(lines) if line.startswith("module "))
    last = max(k for k, line in enumerate(lines) if line.strip() == "end")
    lines[last:last] = rest
    lines[first + 1:first + 1] = wires
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    return len(pairs), sum(widths.values()), single


# ----------------------------------------------------------------------------
# Wrapper: shared inputs, outputs compared after reset
# ----------------------------------------------------------------------------
def ports(il, module):
    found = []
    inside = False
    for line in open(il):
        words = line.split()
        if words[:2] == ["module", "\\" + module]:
            inside = True
        elif inside and words == ["end"]:
            break
        elif inside and words and words[0] == "wire" and ("input" in words or "output" in words):
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            direction = "input" if "input" in words else "output"
            found.append((direction, width, words[-1].lstrip("\\")))
    return found


def wrapper(il, args, macros, work):
    probes = renamed(args)
    lines = []
    heads = [f"input {c}" for c in args.clock] + [f"input {name}" for name in args.free]
    gold = []
    gate = []
    outputs = []
    for direction, width, name in ports(il, "gold"):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input" and name in args.clock:
            gold.append(f".{name}({name})")
            gate.append(f".{name}({name})")
        elif direction == "input":
            heads.append(f"input {vector}{name}")
            gold.append(f".{name}({name})")
            gate.append(f".{probes.get(name, name)}({name})")
        else:
            lines.append(f"  wire {vector}gold_{name};")
            lines.append(f"  wire {vector}gate_{name};")
            gold.append(f".{name}(gold_{name})")
            if not name.startswith("probe_"):
                gate.append(f".{name}(gate_{name})")
            outputs.append(name)
    lines.insert(0, "module miter (\n  " + ",\n  ".join(heads) + "\n);")
    lines.append(f"  gold gold ({', '.join(gold)});")
    if args.patch:
        lines.append(f"  gate gate ({', '.join(gate)});")
    lines.append("")
    lines.append("  reg [4:0] cycle = 5'd0;")
    lines.append(f"  always @(posedge {args.clock[0]}) if (cycle != 5'd31) cycle <= cycle + 5'd1;")
    lines.append(f"  (* keep *) wire compare = cycle >= 5'd{args.reset_cycles};")
    # From a start of zeros the invariants hold in reset too
    lines.append(f"  (* keep *) wire settled = {'1' if args.zero_start else 'compare'};")
    for reset in args.reset:
        level = "!" if reset.endswith("_n") else ""
        lines.append(f"  always @* if (!compare) assume({level}{reset});")
    lines.append("")

    conditions = {}
    for number, (_, kind) in enumerate(macros):
        for pin, term in MACROS[kind]["used"].items():
            conditions[f"m{number}_{pin}"] = re.sub(r"(\w+_in)", rf"gold_m{number}_\1", term)
    observed = {}
    for word in args.observe:
        match = re.match(r"(\w+)(\[\d+:\d+\])?$", word)
        observed.setdefault(match.group(1), []).append(match.group(2) or "")
    for name in outputs if args.patch else []:
        if name.startswith("probe_") or (observed and name not in observed):
            continue
        guard = f" && ({conditions[name]})" if name in conditions else ""
        for part in observed.get(name, [""]):
            lines.append(f"  always @* if (compare{guard}) assert(gold_{name}{part} == gate_{name}{part});")
    # Invariants are proved on the original alone and assumed in the miter
    lines.append(f"`define INVARIANT(condition) {'assume' if args.patch else 'assert'}(condition)")
    for env in args.env:
        lines.append(f"`include \"{os.path.abspath(env)}\"")
    # Properties proved in an earlier step hold here as assumptions
    if args.given:
        lines.append("`undef INVARIANT")
        lines.append("`define INVARIANT(condition) assume(condition)")
    for given in args.given:
        lines.append(f"`include \"{os.path.abspath(given)}\"")
    lines.append("endmodule")
    path = os.path.join(work, "wrapper.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# ----------------------------------------------------------------------------
# Warm start: reset, then idle inputs, simulated into the start state
# ----------------------------------------------------------------------------
def warm(args, work):
    inputs = [(name, width) for direction, width, name in ports(os.path.join(work, "miter.il"), "miter")
              if direction == "input"]
    stimulus = json.load(open(args.stimulus)) if args.stimulus else []
    steps = []
    for cycle in range(args.warm + 1):
        value = {reset: int(cycle >= args.reset_cycles) for reset in args.reset}
        for entry in stimulus:
            if entry["from"] <= cycle <= entry["to"]:
                value.update({name: int(str(number), 0) for name, number in entry["values"].items()})
        bits = "".join(format(value.get(name, 0), f"0{width}b") for name, width in reversed(inputs))
        steps.append({"bits": bits})
    witness = {"format": "Yosys Witness Trace", "generator": "miter.py",
               "clocks": [{"path": ["\\" + args.clock[0]], "edge": "posedge", "offset": 0}],
               "signals": [{"path": ["\\" + name], "width": width, "offset": 0, "init_only": False}
                           for name, width in inputs],
               "steps": steps}
    with open(os.path.join(work, "idle.yw"), "w") as handle:
        json.dump(witness, handle, indent=1)
    script = f"""read_rtlil {work}/miter.il
hierarchy -top miter
chformal -lower
sim -r {work}/idle.yw -scope miter -w
write_rtlil {work}/miter.il
"""
    yosys(script, os.path.join(work, "warm.log"), work)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", default="partition", choices=("partition", "engine"))
    parser.add_argument("--patch")
    parser.add_argument("--work", required=True)
    parser.add_argument("--param", action="append", default=[])
    parser.add_argument("--probe", action="append", default=[])
    parser.add_argument("--env", action="append", default=[])
    parser.add_argument("--given", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--zero-start", action="store_true")
    parser.add_argument("--extra", action="append", default=[])
    parser.add_argument("--warm", type=int, default=0)
    parser.add_argument("--stimulus")
    parser.add_argument("--free", action="append", default=[])
    parser.add_argument("--observe", action="append", default=[])
    parser.add_argument("--shared", action="store_true")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--cut", action="append", default=[])
    parser.add_argument("--broken")
    parser.add_argument("--open", action="append", default=[])
    args = parser.parse_args()
    args.clock = args.clock or ["clk"]

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # A broken copy stands in for the original, to see a check fail
    designs = [("gold", ROOT)]
    if args.broken:
        broken = os.path.join(work, "broken")
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(broken, "rtl"))
        result = subprocess.run(["patch", "-s", "-p1", "-F", "0", "--no-backup-if-mismatch", "-d", broken, "-i", os.path.abspath(args.broken)])
        if result.returncode != 0:
            sys.exit("patch failed")
        designs = [("gold", broken)]

    # Mutated copy
    if args.patch:
        mutated = os.path.join(work, "mutated")
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(mutated, "rtl"))
        result = subprocess.run(["patch", "-s", "-p1", "-F", "0", "--no-backup-if-mismatch", "-d", mutated, "-i", os.path.abspath(args.patch)])
        if result.returncode != 0:
            sys.exit("patch failed")
        designs.append(("gate", mutated))

    # Elaboration
    macros = None
    for name, root in designs:
        files = " ".join(stubs(sources(args.level, root), args.cut, os.path.join(work, name))
                         + [os.path.abspath(f) for f in args.extra])
        params = " ".join(f"-G {p}" for p in args.param)
        # Probes are read only by properties of the original, and a register
        # that the mutant no longer reads is gone from its copy
        probes = "".join(f"rename {p.split('=')[1]} probe_{p.split('=')[0]}\n"
                         f"expose w:probe_{p.split('=')[0]}\n" for p in args.probe if name == "gold")
        # An opened wire loses its driver and becomes a free input
        probes += "".join(f"rename {o.split('=')[1]} open_{o.split('=')[0]}\n"
                          f"expose -input w:open_{o.split('=')[0]}\n" for o in args.open)
        probes = f"cd {args.top}\n{probes}cd ..\n" if probes else ""
        script = f"""read_verilog -sv -lib {FORMAL}/cells.v
read_slang --top {args.top} {params}{" --empty-blackboxes" if args.cut else ""} --single-unit --ignore-timing --ignore-assertions -j 1 {files}
hierarchy -top {args.top}
proc
memory
flatten
{probes}opt_clean
{f"write_rtlil {work}/{name}_cut.il{chr(10)}" if args.cut else ""}rename {args.top} {name}
select {name}
write_rtlil -selected {work}/{name}_flat.il
"""
        yosys(script, os.path.join(work, f"elaborate_{name}.log"), work)
        modules = {}
        for module in args.cut:
            pins = ports(os.path.join(work, f"{name}_cut.il"), module)
            modules[module] = {"out": {pin: width for direction, width, pin in pins if direction == "output"},
                               "in": {pin: width for direction, width, pin in pins if direction == "input"}}
        gates, gated, found = cut(os.path.join(work, f"{name}_flat.il"), os.path.join(work, f"{name}.il"), modules)
        macros = found
        print(f"{name}: clock gates {gates}, gated registers {gated}, macros {len(found)}")

    wrap = wrapper(os.path.join(work, "gold.il"), args, macros, work)
    probes = renamed(args)
    script = f"""read_rtlil {work}/gold.il
{f"read_rtlil {work}/gate.il" if args.patch else ""}
read_verilog -sv -formal {wrap}
hierarchy -top miter
proc
flatten
opt_clean
write_rtlil {work}/joined.il
"""
    if args.zero_start:
        script = script.replace("write_rtlil", "zinit -all\nwrite_rtlil").replace("joined.il", "miter.il")
    yosys(script, os.path.join(work, "join.log"), work)
    if args.shared:
        if not args.zero_start or not args.patch or args.warm:
            sys.exit("--shared takes --zero-start and --patch, and no --warm")
        script = f"""read_rtlil {work}/miter.il
hierarchy -top miter
async2sync
dffunmap
opt_clean
write_rtlil {work}/unmapped.il
"""
        yosys(script, os.path.join(work, "unmap.log"), work)
        pairs, width, single = share(os.path.join(work, "unmapped.il"), os.path.join(work, "miter.il"), probes)
        print(f"registers start at zero, the mutant reads the original's {pairs} registers ({width} bits)")
        for name in single:
            print(f"register of the original alone: {name[6:]}")
    elif args.zero_start or not args.patch:
        print("registers start at zero" if args.zero_start else "one copy, no pairing")
        if not args.zero_start:
            shutil.copy(os.path.join(work, "joined.il"), os.path.join(work, "miter.il"))
    else:
        pairs, width, single = pair_start(os.path.join(work, "joined.il"), os.path.join(work, "miter.il"), probes)
        print(f"registers paired {pairs} ({width} bits), unpaired {single}")
    if args.warm:
        warm(args, work)
        print(f"started after {args.warm} idle cycles")
    with open(os.path.join(work, "macros.txt"), "w") as handle:
        for number, (name, kind) in enumerate(macros):
            handle.write(f"m{number} {kind} {name}\n")


if __name__ == "__main__":
    main()
