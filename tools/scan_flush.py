# =============================================================================
# scan_flush.py  Scan chain flush of the final netlist in Poppy
# =============================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

SHIFT_PERIOD_NS = 20


# =============================================================================
# Liberty
# =============================================================================

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', text)


def parse_group(tokens, position):
    """Parse the body of a group after its '{'; return (statements, position)."""
    statements = []
    while tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            position += 2
            if tokens[position] == ";":
                position += 1
            statements.append(("attribute", name, value))
            continue
        if tokens[position] != "(":
            raise ValueError(f"Liberty: unexpected {tokens[position]!r} after {name}")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == "{":
            body, position = parse_group(tokens, position + 1)
            position += 1
            statements.append(("group", name, arguments, body))
        else:
            if tokens[position] == ";":
                position += 1
            statements.append(("complex", name, arguments))
    return statements, position


def read_liberty_cells(path):
    with open(path) as stream:
        tokens = liberty_tokens(stream.read())
    start = tokens.index("{")
    library, _ = parse_group(tokens, start + 1)
    cells = {}
    for statement in library:
        if statement[0] == "group" and statement[1] == "cell":
            cells[statement[2][0]] = statement[3]
    return cells


def attributes(body):
    return {item[1]: item[2] for item in body if item[0] == "attribute"}


def groups(body, kind):
    return [item for item in body if item[0] == "group" and item[1] == kind]


# =============================================================================
# Cell models from Liberty functions
# =============================================================================

def verilog_expression(function):
    """Liberty Boolean function to a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = or_term()
            if take() != ")":
                raise ValueError(f"unbalanced function {function!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def and_term():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"{value} & {primary()}"
        return value

    def xor_term():
        value = and_term()
        while peek() == "^":
            take()
            value = f"{value} ^ {and_term()}"
        return value

    def or_term():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {xor_term()}"
        return value

    result = or_term()
    if position != len(tokens):
        raise ValueError(f"unparsed function {function!r}")
    return result


def cell_model(name, body):
    """Zero-delay model of one cell; registers update by non-blocking assignment."""
    pins = {}
    for pin in groups(body, "pin"):
        pins[pin[2][0]] = attributes(pin[3])
    cell_attributes = attributes(body)
    ports = [pin for pin, values in pins.items() if values.get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"    {pins[pin]['direction']} {pin};")

    gating = cell_attributes.get("clock_gating_integrated_cell", "")
    if gating:
        # Latch-based clock gate, enable and test pins ORed ahead of the latch
        clock = next(pin for pin, values in pins.items() if values.get("clock_gate_clock_pin") == "true")
        enables = [pin for pin, values in pins.items()
                   if values.get("clock_gate_enable_pin") == "true" or values.get("clock_gate_test_pin") == "true"]
        output = next(pin for pin, values in pins.items() if values.get("clock_gate_out_pin") == "true")
        if not gating.startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate kind {gating} has no model here")
        lines.append("    reg enable_latch;")
        lines.append(f"    always @({' or '.join([clock] + enables)})")
        lines.append(f"        if (!{clock}) enable_latch <= {' | '.join(enables)};")
        lines.append(f"    assign {output} = {clock} & enable_latch;")
        lines.append("endmodule")
        return "\n".join(lines)

    for register in groups(body, "ff"):
        state, inverse = register[2][0], register[2][1]
        values = attributes(register[3])
        lines.append(f"    reg {state};")
        lines.append(f"    wire {inverse} = ~{state};")
        events = [f"posedge {verilog_expression(values['clocked_on'])}"]
        clear = verilog_expression(values["clear"]) if "clear" in values else None
        preset = verilog_expression(values["preset"]) if "preset" in values else None
        if clear:
            lines.append(f"    wire {state}_clear = {clear};")
            events.append(f"posedge {state}_clear")
        if preset:
            lines.append(f"    wire {state}_preset = {preset};")
            events.append(f"posedge {state}_preset")
        lines.append(f"    always @({' or '.join(events)})")
        branches = []
        if clear:
            branches.append(f"if ({state}_clear) {state} <= 1'b0;")
        if preset:
            branches.append(f"if ({state}_preset) {state} <= 1'b1;")
        branches.append(f"{state} <= {verilog_expression(values['next_state'])};")
        lines.append("        " + "\n        else ".join(branches))
    for register in groups(body, "latch"):
        state, inverse = register[2][0], register[2][1]
        values = attributes(register[3])
        lines.append(f"    reg {state};")
        lines.append(f"    wire {inverse} = ~{state};")
        enable = verilog_expression(values["enable"])
        data = verilog_expression(values["data_in"])
        lines.append(f"    always @*")
        lines.append(f"        if ({enable}) {state} <= {data};")
    for pin, values in pins.items():
        if values.get("direction") == "output" and "function" in values:
            lines.append(f"    assign {pin} = {verilog_expression(values['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


# =============================================================================
# Netlist
# =============================================================================

def netlist_tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\]:;,.=]", text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    """Instances with their pin nets, assignments, and the top's port bits."""
    with open(path) as stream:
        tokens = netlist_tokens(stream.read())
    position = tokens.index("module")
    if tokens[position + 1] != top:
        raise ValueError(f"netlist: first module is {tokens[position + 1]}, not {top}")
    instances = []
    assignments = []
    ports = {}
    position = tokens.index(";", position) + 1
    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            declaration = tokens[position + 1:end]
            if word != "wire":
                if declaration[0] == "[":
                    high, low = int(declaration[1]), int(declaration[3])
                    for name in declaration[5:]:
                        if name != ",":
                            ports[name] = (word, high, low)
                else:
                    for name in declaration:
                        if name != ",":
                            ports[name] = (word, None, None)
            position = end + 1
        elif word == "assign":
            end = tokens.index(";", position)
            target, source = tokens[position + 1], tokens[position + 3:end]
            if len(source) == 1:
                assignments.append((net_name(target), net_name(source[0])))
            position = end + 1
        else:
            cell, instance = word, net_name(tokens[position + 1])
            end = tokens.index(";", position)
            body = tokens[position + 2:end]
            connections = {}
            index = 0
            while index < len(body):
                if body[index] == ".":
                    pin = body[index + 1]
                    depth = 0
                    value = []
                    index += 2
                    while True:
                        token = body[index]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            depth -= 1
                        if depth == 0:
                            break
                        if depth >= 1 and token != "(":
                            value.append(token)
                        index += 1
                    if len(value) == 1:
                        connections[pin] = net_name(value[0])
                index += 1
            instances.append((cell, instance, connections))
            position = end + 1
    return instances, assignments, ports


# =============================================================================
# Chain trace
# =============================================================================

def trace_chains(instances, assignments, cells, chain_count):
    directions = {}
    for name, body in cells.items():
        directions[name] = {pin[2][0]: attributes(pin[3]).get("direction") for pin in groups(body, "pin")}

    # Scan flops by the test cell of their Liberty entry
    scan_pins = {}
    for name, body in cells.items():
        for test in groups(body, "test_cell"):
            roles = {attributes(pin[3]).get("signal_type"): pin[2][0] for pin in groups(test[3], "pin")}
            if "test_scan_in" in roles:
                scan_pins[name] = roles

    # Buffers and inverters pass the pattern on; one input, one output
    passing = {}
    for name, body in cells.items():
        pins = {pin[2][0]: attributes(pin[3]) for pin in groups(body, "pin")}
        inputs = [pin for pin, values in pins.items() if values.get("direction") == "input"]
        outputs = [pin for pin, values in pins.items() if values.get("direction") == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and not groups(body, "ff") and not groups(body, "latch"):
            function = pins[outputs[0]].get("function", "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                passing[name] = (inputs[0], outputs[0], False)
            elif function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
                passing[name] = (inputs[0], outputs[0], True)

    loads = {}
    for cell, instance, connections in instances:
        for pin, net in connections.items():
            if directions.get(cell, {}).get(pin) == "input":
                loads.setdefault(net, []).append((cell, instance, pin, connections))
    aliases = {}
    for target, source in assignments:
        aliases.setdefault(source, []).append(target)

    flop_count = sum(1 for cell, _, _ in instances if cell in cells and groups(cells[cell], "ff"))
    chains = []
    failures = []
    for chain in range(chain_count):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net, inverted, length, seen = start, False, 0, set()
        while True:
            # Scan inputs and the chain's output reachable from this net
            found = []
            pending = [(net, inverted)]
            visited = set()
            while pending:
                current, parity = pending.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == end:
                    found.append(("port", None, parity))
                for target in aliases.get(current, []):
                    pending.append((target, parity))
                for cell, instance, pin, connections in loads.get(current, []):
                    if cell in scan_pins and pin == scan_pins[cell]["test_scan_in"]:
                        found.append(("flop", (cell, instance, connections), parity))
                    elif cell in passing and pin == passing[cell][0]:
                        output = connections.get(passing[cell][1])
                        if output:
                            pending.append((output, parity ^ passing[cell][2]))
            if len(found) != 1:
                what = ", ".join(kind if kind == "port" else item[1] for kind, item, _ in found) or "nothing"
                failures.append(f"chain {chain}: after {length} flops the path reaches {what}")
                break
            kind, item, inverted = found[0]
            if kind == "port":
                chains.append((chain, length, inverted))
                break
            cell, instance, connections = item
            if instance in seen:
                failures.append(f"chain {chain}: loop at {instance}")
                break
            seen.add(instance)
            length += 1
            roles = scan_pins[cell]
            if "test_scan_out" in roles and connections.get(roles["test_scan_out"]):
                net = connections[roles["test_scan_out"]]
            elif "test_scan_out_inverted" in roles and connections.get(roles["test_scan_out_inverted"]):
                net = connections[roles["test_scan_out_inverted"]]
                inverted = not inverted
            else:
                failures.append(f"chain {chain}: {instance} drives no scan output")
                break
    return chains, flop_count, failures


# =============================================================================
# Testbench
# =============================================================================

def testbench(top, ports, chains, seed):
    longest = max(length for _, length, _ in chains)
    cycles = 2 * longest + 2
    lines = [
        "`timescale 1ns/1ps",
        "module scan_flush_tb;",
        "    reg shift_clock = 1'b0;",
        f"    always #{SHIFT_PERIOD_NS // 2} shift_clock = ~shift_clock;",
    ]
    connections = []
    for name, (direction, high, low) in sorted(ports.items()):
        width = "" if high is None else f"[{high}:{low}] "
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"    {kind} {width}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"    {top} dut ({', '.join(connections)});")
    held = {"scan_en": "1'b1", "scan_mode": "1'b1", "core_rst_n": "1'b1", "reg_rst_n": "1'b1"}
    lines.append("    always @* core_clk = shift_clock;")
    lines.append("    always @* reg_clk = shift_clock;")
    lines.append(f"    integer lengths [0:{len(chains) - 1}];")
    lines.append(f"    reg inversions [0:{len(chains) - 1}];")
    lines.append(f"    reg [{len(chains) - 1}:0] driven [0:{cycles - 1}];")
    lines.append(f"    integer mismatches [0:{len(chains) - 1}];")
    lines.append("    integer cycle;")
    lines.append("    integer chain;")
    lines.append("    integer failed;")
    lines.append("    initial begin")
    for name, (direction, high, low) in sorted(ports.items()):
        if direction == "input" and name not in ("core_clk", "reg_clk", "scan_in"):
            lines.append(f"        {name} = {held.get(name, '0')};")
    for chain, length, inverted in chains:
        lines.append(f"        lengths[{chain}] = {length};")
        lines.append(f"        inversions[{chain}] = 1'b{int(inverted)};")
        lines.append(f"        mismatches[{chain}] = 0;")
    lines += [
        f"        void'($urandom({seed}));",
        "        scan_in = '0;",
        "        @(negedge shift_clock);",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            driven[cycle] = $urandom;",
        "            scan_in = driven[cycle];",
        "            @(posedge shift_clock);",
        "            #1;",
        "            for (chain = 0; chain < $size(lengths); chain = chain + 1) begin",
        "                if (cycle >= lengths[chain] - 1 && cycle < 2 * lengths[chain] - 1) begin",
        "                    if (scan_out[chain] !== (driven[cycle - lengths[chain] + 1][chain] ^ inversions[chain])) begin",
        "                        mismatches[chain] = mismatches[chain] + 1;",
        "                    end",
        "                end",
        "            end",
        "            @(negedge shift_clock);",
        "        end",
        "        failed = 0;",
        "        for (chain = 0; chain < $size(lengths); chain = chain + 1) begin",
        '            $display("CHAIN %0d length %0d mismatches %0d", chain, lengths[chain], mismatches[chain]);',
        "            if (mismatches[chain] != 0) failed = failed + 1;",
        "        end",
        "        if (failed == 0) begin",
        '            $display("SCAN FLUSH PASS");',
        "        end else begin",
        '            $error("SCAN FLUSH FAIL: %0d chains", failed);',
        "        end",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# =============================================================================
# Run
# =============================================================================

def parse_arguments():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, help="cell library whose functions give the models")
    parser.add_argument("--macro-models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--simulator", default="poppy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)

    cells = read_liberty_cells(arguments.liberty)
    instances, assignments, ports = read_netlist(arguments.netlist, arguments.top)
    used = sorted({cell for cell, _, _ in instances if cell in cells})
    unknown = sorted({cell for cell, _, _ in instances if cell not in cells})
    print(f"netlist: {len(instances)} instances of {len(used)} library cells, other masters: {' '.join(unknown)}")

    chains, flop_count, failures = trace_chains(instances, assignments, cells, arguments.chains)
    covered = sum(length for _, length, _ in chains)
    for chain, length, inverted in chains:
        print(f"chain {chain}: {length} flops{', inverted' if inverted else ''}")
    if len(chains) == arguments.chains and covered != flop_count:
        failures.append(f"the chains hold {covered} of {flop_count} flops")
    if failures:
        for failure in failures:
            print(f"SCAN-FAIL: {failure}")
        sys.exit(1)

    models = os.path.join(arguments.out, "cell_models.v")
    with open(models, "w") as stream:
        stream.write("// Cell models from the functions of the cell library, without delays\n")
        for cell in used:
            stream.write(cell_model(cell, cells[cell]) + "\n\n")
    bench = os.path.join(arguments.out, "scan_flush_tb.sv")
    with open(bench, "w") as stream:
        stream.write(testbench(arguments.top, ports, chains, arguments.seed))

    command = shlex.split(arguments.simulator) + [
        "sim", "--top", "scan_flush_tb", "-DFUNCTIONAL", "-nospecify", "--timescale", "1ns/1ps",
        bench, models, arguments.netlist]
    for model in arguments.macro_models:
        command += ["-v", model]
    log_path = os.path.join(arguments.out, "scan_flush.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    reported = re.findall(r"^CHAIN (\d+) length (\d+) mismatches (\d+)$", text, flags=re.M)
    for chain, length, mismatches in reported:
        print(f"chain {chain}: {length} shift cycles, {mismatches} mismatches")
    passed = status == 0 and "SCAN FLUSH PASS" in text and len(reported) == arguments.chains \
        and all(mismatches == "0" for _, _, mismatches in reported)
    if not passed:
        print(f"scan flush: failed (exit {status}), log in {log_path}")
        print("\n".join(text.splitlines()[-15:]))
        sys.exit(1)
    print("scan flush: passed")


if __name__ == "__main__":
    main()
