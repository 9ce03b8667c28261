# ============================================================================
# eco_compare.py: registers whose next state differs between two syntheses
# ============================================================================

"""Compares the base synthesis with the synthesis of the changed RTL.

A module whose text is the same in both netlists is unchanged. In every other
module the registers are cut, each into an input (its state) and an output
(its next state), matched by instance name, and each next state and module
output is proved equal or different by SAT in Yosys. An instance of another
module is cut the same way: its outputs become inputs and its inputs outputs,
so a changed connection shows as a changed input pin of that instance. Every
register that such a pin reaches before the next register is then changed.
The new netlist may add output ports to a module and nothing else. Synthesis
numbers a register that lost its name anew, so unmatched registers are paired
when each is numbered and alone with its master and clock on each side; the
pairs are listed. A proof that times out, a register left unpaired, a module
output that changes or a changed pin that reaches beyond registers stops the
script.

Usage: eco_compare.py BASE_SYNTH_V NEW_SYNTH_V OUT_DIR
"""

import gzip
import os
import re
import subprocess
import sys

SAT_TIMEOUT_S = 300

MODULE_RE = re.compile(r"^module (\S+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
CELL_RE   = re.compile(r"^  (\S+) (\S+)\s*\((.*?)\n  \);", re.S | re.M)
SUB_RE    = re.compile(r"^  (\S+)\s+(\S+)\s+\((.*?)\n  \);", re.S | re.M)
PIN_RE    = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_RE = re.compile(r"^  output (?:\[[^\]]*\] )?(\S+);", re.M)
PORT_RE   = re.compile(r"^  (input|output) (?:\[(\d+):(\d+)\] )?(\S+);", re.M)
ASSIGN_RE = re.compile(r"^  assign (.*?) = (.*?);$", re.M)
NET_RE    = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def modules(path):
    with open(path) as handle:
        text = handle.read()
    return {match.group(1): match for match in MODULE_RE.finditer(text)}


def flops(libs):
    """Sequential cells of the libraries: data pin, state polarity and outputs, or None."""
    found = {}
    for lib in libs:
        if lib.endswith(".gz"):
            continue
        with open(lib) as handle:
            text = handle.read()
        for cell in re.split(r"\n  cell \(", text)[1:]:
            name = cell.split(")", 1)[0]
            if "\n    ff (" not in cell and "\n    latch (" not in cell and "statetable" not in cell:
                continue
            group = re.search(r"ff \((\w+),\w+\) \{\s*clocked_on : \"\w+\";\s*next_state : \"(!?)(\w+)\";"
                              r"(?:(?!\}).)*\}", cell, re.S)
            if not group or "clear" in group.group(0) or "preset" in group.group(0):
                found[name] = None
                continue
            outputs = dict(re.findall(r"pin \((\w+)\) \{\s*direction : output;[^}]*?function : \"(\w+)\";", cell))
            found[name] = (group.group(3), group.group(1), group.group(2) == "!", outputs)
    return found


def cell_outputs(libs):
    """Output pins of every library cell."""
    found = {}
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as handle:
            text = handle.read()
        for cell in re.split(r"\n  cell \(", text)[1:]:
            name = cell.split(")", 1)[0].strip('"')
            found[name] = set(re.findall(r"pin \((\w+)\) \{\s*direction : output;", cell))
    return found


def ports_of(match):
    """Direction and width of each port of a module."""
    return {name: (direction, int(high) - int(low) + 1 if high else 1)
            for direction, high, low, name in PORT_RE.findall(match.group(3))}


def nets_in(expression):
    return set(NET_RE.findall(expression))


def flat_prefix(module):
    """Flat instance path of a module that synthesis names after its one instance."""
    if "$" not in module:
        return ""
    return "/".join(module.split("$", 1)[1].split(".")[1:]) + "/"


def registers_of(match, cells):
    names = []
    for cell in CELL_RE.finditer(match.group(3)):
        if cell.group(1) in cells:
            names.append(cell.group(2).lstrip("\\"))
    return names


def register_keys(match, cells, names):
    """Master and clock net of each named register."""
    keys = {}
    for cell in CELL_RE.finditer(match.group(3)):
        name = cell.group(2).lstrip("\\")
        if name in names:
            connections = dict(PIN_RE.findall(cell.group(3)))
            keys[name] = (cell.group(1), connections.get("CLK", "").strip())
    return keys


def pair_renamed(module, base_match, new_match, cells, base_only, new_only):
    """Pairs of unmatched registers, new name to base name."""
    if not all(re.fullmatch(r"_\d+_", name) for name in base_only | new_only):
        raise SystemExit(f"eco_compare: {module} has named registers on one side only: "
                         f"{sorted(base_only ^ new_only)}")
    base_keys = register_keys(base_match, cells, base_only)
    new_keys = register_keys(new_match, cells, new_only)
    pairs = {}
    for key in set(base_keys.values()) | set(new_keys.values()):
        base_names = [name for name, value in base_keys.items() if value == key]
        new_names = [name for name, value in new_keys.items() if value == key]
        if len(base_names) != 1 or len(new_names) != 1:
            raise SystemExit(f"eco_compare: {module} has unpaired registers {base_names} and {new_names}")
        pairs[new_names[0]] = base_names[0]
    return pairs


def instance_name(instance):
    return re.sub(r"\W", "_", instance.lstrip("\\"))


def cut(match, cells, name, index_of, modules_here, drop=(), free=None):
    """The module with each flip-flop and each instance of another module cut.

    drop names output ports left out of the cut, and free the widths of inputs
    that only the other side's cut has.
    """
    ports, body = match.group(2), match.group(3)
    extra_ports = []
    declarations = []
    for port in drop:
        body = re.sub(rf"^  output (?:\[[^\]]*\] )?{re.escape(port)};\n", "", body, flags=re.M)
    ports = ", ".join(port.strip() for port in ports.split(",") if port.strip() not in drop)

    def replace(cell):
        master, instance, pins = cell.group(1), cell.group(2), cell.group(3)
        if master not in cells:
            return cell.group(0)
        spec = cells[master]
        if spec is None:
            raise SystemExit(f"eco_compare: {instance} is a {master}, which this compare does not cut")
        data_pin, state_var, inverted, outputs = spec
        connections = dict(PIN_RE.findall(pins))
        number = index_of[instance.lstrip("\\")]
        state = f"register_{number}_state"
        next_state = f"register_{number}_next"
        extra_ports.extend([state, next_state])
        declarations.append(f"  input {state};")
        declarations.append(f"  output {next_state};")
        # The state is the value that the cell samples. An escaped name ends
        # at white space, so every net is followed by one.
        lines = [f"  assign {next_state} = {'~' if inverted else ''}{connections[data_pin].strip()} ;"]
        for pin, function in outputs.items():
            net = connections.get(pin, "").strip()
            if net:
                lines.append(f"  assign {net} = {'' if function == state_var else '~'}{state};")
        return "\n".join(lines)

    def replace_instance(cell):
        master, instance, pins = cell.group(1), cell.group(2), cell.group(3)
        if master not in modules_here:
            return cell.group(0)
        table = ports_of(modules_here[master])
        lines = []
        for pin, net in PIN_RE.findall(pins):
            net = net.strip()
            direction, width = table[pin]
            port = f"sub_{instance_name(instance)}_{pin}"
            bits = f"[{width - 1}:0] " if width > 1 else ""
            if direction == "output":
                extra_ports.append(port)
                declarations.append(f"  input {bits}{port};")
                if net:
                    lines.append(f"  assign {net} = {port};")
            else:
                extra_ports.append(port + "_in")
                declarations.append(f"  output {bits}{port}_in;")
                lines.append(f"  assign {port}_in = {net} ;")
        return "\n".join(lines)

    body = CELL_RE.sub(replace, body)
    body = SUB_RE.sub(replace_instance, body)
    for port, width in sorted((free or {}).items()):
        extra_ports.append(port)
        declarations.append(f"  input {f'[{width - 1}:0] ' if width > 1 else ''}{port};")
    return (f"module {name} ({ports}, {', '.join(extra_ports)});\n" + "\n".join(declarations)
            + body + "endmodule\n")


def cut_inputs(match, modules_here):
    """Widths of the inputs that the cut gives a module for its instances' outputs."""
    found = {}
    for cell in SUB_RE.finditer(match.group(3)):
        if cell.group(1) in modules_here:
            table = ports_of(modules_here[cell.group(1)])
            for pin, _ in PIN_RE.findall(cell.group(3)):
                direction, width = table[pin]
                found[(f"sub_{instance_name(cell.group(2))}_{pin}", direction)] = width
    return found


def reached_registers(match, cells, outputs_of, modules_here, seeds):
    """Registers that the nets seeds reach before a register, by structure."""
    body = match.group(3)
    cell_rows = []
    for cell in CELL_RE.finditer(body):
        cell_rows.append((cell.group(1), cell.group(2).lstrip("\\"), PIN_RE.findall(cell.group(3))))
    for cell in SUB_RE.finditer(body):
        if cell.group(1) in modules_here:
            cell_rows.append((cell.group(1), cell.group(2), PIN_RE.findall(cell.group(3))))
    assigns = [(nets_in(left), nets_in(right)) for left, right in ASSIGN_RE.findall(body)]
    module_outputs = {name for direction, _, _, name in PORT_RE.findall(body) if direction == "output"}

    reached = set(seeds)
    registers = set()
    grown = True
    while grown:
        grown = False
        for master, instance, pins in cell_rows:
            inputs = set().union(*(nets_in(net) for pin, net in pins
                                   if pin not in outputs_of.get(master, ())))
            if not inputs & reached:
                continue
            if master in modules_here:
                raise SystemExit(f"eco_compare: a changed pin reaches instance {instance} of {master}")
            if master in cells:
                if cells[master] is None:
                    raise SystemExit(f"eco_compare: a changed pin reaches {instance}, a {master}")
                registers.add(instance)
                continue
            outputs = set().union(*(nets_in(net) for pin, net in pins if pin in outputs_of[master]))
            if not outputs <= reached:
                reached |= outputs
                grown = True
        for left, right in assigns:
            if right & reached and not left <= reached:
                reached |= left
                grown = True
    if {net.split("[")[0] for net in reached} & module_outputs:
        raise SystemExit("eco_compare: a changed pin reaches a module output")
    return sorted(registers)


def verdict(log):
    """equal, differs, or None for an undecided proof."""
    with open(log) as handle:
        text = handle.read()
    equal = "SAT proof finished - no model found: SUCCESS!" in text
    differs = "SAT proof finished - model found: FAIL!" in text
    if equal == differs or "timeout" in text.lower() or "timed out" in text.lower():
        return None
    return "equal" if equal else "differs"


def run_yosys(work, libs, name, commands, miter="-make_outcmp"):
    script = os.path.join(work, f"{name}.tcl")
    with open(script, "w") as handle:
        handle.write("yosys -import\n")
        for lib in libs:
            handle.write(f"read_liberty -ignore_miss_func {lib}\n")
        handle.write(f"read_verilog {work}/gold.v\nread_verilog {work}/gate.v\n")
        handle.write("hierarchy -check\nflatten gold gate\n")
        handle.write(f"miter -equiv -flatten {miter} gold gate miter\n")
        handle.write("hierarchy -top miter\n")
        handle.write(commands)
    run = subprocess.run(["yosys", "-q", "-c", script], capture_output=True, text=True)
    with open(os.path.join(work, f"{name}.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise SystemExit(f"eco_compare: yosys failed, see {work}/{name}.log")


def prove(work, libs, outputs):
    """Yosys proves each output of the miter; returns (verdict, output, log) rows."""
    # One proof of every output at once, by ABC on the miter's AIG, settles a
    # module that did not change; any other answer leaves it to the proofs of
    # each output
    aig = os.path.join(work, "miter.aig")
    run_yosys(work, libs, "prove_all", f"flatten\ntechmap\nopt_clean\naigmap\nopt_clean\nwrite_aiger -zinit {aig}\n",
              miter="")
    log = os.path.join(work, "abc.log")
    try:
        run = subprocess.run(["yosys-abc", "-c", f"read_aiger {aig}; iprove"], capture_output=True, text=True,
                             timeout=SAT_TIMEOUT_S)
        text = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        text = "timed out"
    with open(log, "w") as handle:
        handle.write(text)
    if re.search(r"^UNSATISFIABLE ", text, re.M):
        return [("equal", output, log) for output in outputs]

    # Only each output's input cone is imported into the solver
    commands = f"set results [open {work}/results.txt w]\n"
    commands += f"foreach output {{{' '.join(outputs)}}} {{\n"
    commands += f"  set log {work}/sat_$output.log\n"
    commands += f"  tee -q -o $log sat -timeout {SAT_TIMEOUT_S} -prove cmp_$output 1 w:cmp_$output %ci*\n"
    commands += "  puts $results \"$output $log\"\n"
    commands += "}\nclose $results\n"
    run_yosys(work, libs, "prove", commands)
    with open(os.path.join(work, "results.txt")) as handle:
        done = [line.split() for line in handle if line.strip()]
    if [output for output, _ in done] != outputs:
        raise SystemExit(f"eco_compare: not every output was proved, see {work}/results.txt")

    # Each log holds one verdict line, or the proof is undecided
    rows = []
    for output, log in done:
        result = verdict(log)
        if result is None:
            raise SystemExit(f"eco_compare: undecided proof of {output}, see {log}")
        rows.append((result, output, log))
    return rows


def main():
    base_v, new_v, out_dir = sys.argv[1:4]
    os.makedirs(out_dir, exist_ok=True)
    libs = os.environ["SS_LIBS"].split()
    cells = flops(libs)
    outputs_of = cell_outputs(libs)

    base = modules(base_v)
    new = modules(new_v)
    if set(base) != set(new):
        raise SystemExit(f"eco_compare: module sets differ: {sorted(set(base) ^ set(new))}")

    compared = [name for name in sorted(base) if base[name].group(0) != new[name].group(0)]
    lines = [f"modules {len(base)}, {len(base) - len(compared)} with the same text, {len(compared)} compared"]
    changed = []
    changed_pins = []
    renamed = []
    for index, module in enumerate(compared):
        base_ports = ports_of(base[module])
        new_ports = ports_of(new[module])
        added = sorted(set(new_ports) - set(base_ports))
        if any(base_ports[port] != new_ports.get(port) for port in base_ports) \
                or any(new_ports[port][0] != "output" for port in added):
            raise SystemExit(f"eco_compare: ports of {module} differ other than by new outputs")
        gold_registers = set(registers_of(base[module], cells))
        gate_registers = set(registers_of(new[module], cells))
        pairs = {}
        if gold_registers != gate_registers:
            pairs = pair_renamed(module, base[module], new[module], cells,
                                 gold_registers - gate_registers, gate_registers - gold_registers)
        registers = sorted(gold_registers)
        index_of = {name: number for number, name in enumerate(registers)}
        gate_index_of = {name: index_of[pairs.get(name, name)] for name in gate_registers}
        prefix = flat_prefix(module)
        renamed.extend((prefix + new_name, prefix + base_name) for new_name, base_name in sorted(pairs.items()))

        # Instance pins that only the new netlist has are outputs of a module
        # that gained ports, so the base's cut gets them as unused inputs
        base_pins = cut_inputs(base[module], base)
        new_pins = cut_inputs(new[module], new)
        if any(direction != "output" for _, direction in set(new_pins) - set(base_pins)) or set(base_pins) - set(new_pins):
            raise SystemExit(f"eco_compare: instance pins of {module} differ other than by new outputs")
        free = {port: width for (port, direction), width in new_pins.items() if (port, direction) not in base_pins}

        work = os.path.join(out_dir, f"module_{index}")
        os.makedirs(work, exist_ok=True)
        with open(os.path.join(work, "gold.v"), "w") as handle:
            handle.write(cut(base[module], cells, "gold", index_of, base, free=free))
        with open(os.path.join(work, "gate.v"), "w") as handle:
            handle.write(cut(new[module], cells, "gate", gate_index_of, new, drop=added))

        module_outputs = sorted(set(OUTPUT_RE.findall(base[module].group(3))))
        pin_outputs = sorted(f"{port}_in" for port, direction in base_pins if direction == "input")
        outputs = module_outputs + pin_outputs + [f"register_{number}_next" for number in range(len(registers))]
        rows = prove(work, libs, outputs)

        differing = [output for verdict, output, _ in rows if verdict == "differs"]
        lines.append(f"{module}: {len(rows)} outputs proved ({len(module_outputs)} ports, "
                     f"{len(registers)} registers), {len(differing)} differ")
        if added:
            lines.append(f"{module}: new outputs {', '.join(added)}")
        for output in differing:
            if output.startswith("register_"):
                changed.append(("register", prefix + registers[int(output.split("_")[1])]))
            elif output in pin_outputs:
                changed_pins.append((module, output))
                changed.append(("pin", prefix + output))
            else:
                changed.append(("output", prefix + output))

    # Registers behind each changed input pin, in the module of its instance
    for module, output in changed_pins:
        instances = {f"sub_{instance_name(cell.group(2))}_": cell for cell in SUB_RE.finditer(new[module].group(3))
                     if cell.group(1) in new}
        matches = [stem for stem in instances if output.startswith(stem)
                   and output[len(stem):-len("_in")] in ports_of(new[instances[stem].group(1)])]
        if len(matches) != 1:
            raise SystemExit(f"eco_compare: pin {output} of {module} names no one instance")
        master = instances[matches[0]].group(1)
        pin = output[len(matches[0]):-len("_in")]
        width = ports_of(new[master])[pin][1]
        seeds = {pin} | {f"{pin}[{bit}]" for bit in range(width)}
        for register in reached_registers(new[master], cells, outputs_of, new, seeds):
            changed.append(("register", flat_prefix(master) + register))

    changed = list(dict.fromkeys(changed))
    lines.extend(f"{kind} {name}" for kind, name in changed)
    lines.extend(f"renamed {new_name} from {base_name}" for new_name, base_name in renamed)
    with open(os.path.join(out_dir, "compare.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, "changed_registers.txt"), "w") as handle:
        handle.write("".join(name + "\n" for kind, name in changed if kind == "register"))
    print("\n".join(lines))

    # A changed output would change registers in the modules that it feeds
    outputs = [name for kind, name in changed if kind == "output"]
    if outputs:
        raise SystemExit(f"eco_compare: module outputs changed: {outputs}")
    if not changed:
        raise SystemExit("eco_compare: no register changed")


if __name__ == "__main__":
    main()
