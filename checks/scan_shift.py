#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import time
from collections import defaultdict
from functools import partial
from pathlib import Path

import check_run
from check_run import CannotRun, existing, run

ROOT = Path(__file__).resolve().parent.parent
verdict = partial(check_run.verdict, "scan_shift")
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog"
SRAMS = KIT / "sg13g2_sram" / "verilog"
FLOW = ROOT / "build" / "flow"
SIGNOFF = ROOT / "build" / "signoff"
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb", "3_3_place_gp.odb"]

# cells that pass a chain bit on, with their output pin and whether they invert it
PASSING = [(re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$"), "X", False), (re.compile(r"sg13g2_inv_\d+$"), "Y", True)]
FLOP = re.compile(r"sg13g2_s?df\w+$")
RESETS = ("rst_n", "rst_core_n", "rst_reg_n")
CLOCKS = ("clk_core", "clk_reg")
PERIOD_NS = 20.0


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise CannotRun(f"{self.name}: cannot read {expression[:60]}")
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        if re.fullmatch(r"\d*'[bB][01xXzZ]+", expression):
            return [f"'{value}" for value in expression.split("'")[1][1:]]
        if expression.startswith("\\"):
            return ["\\" + expression[1:].strip()]
        select = re.fullmatch(r"([A-Za-z_]\w*)\s*\[(\d+)\]", expression)
        if select:
            return [f"{select.group(1)}[{select.group(2)}]"]
        if re.fullmatch(r"[A-Za-z_]\w*", expression):
            width = self.widths.get(expression)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                return [f"{expression}[{index}]" for index in range(high, low + step, step)]
            return [expression]
        raise CannotRun(f"{self.name}: cannot read the connection {expression[:60]}")

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit

    def port_bits(self, name):
        return self.bits(name) if name in self.widths else [name]


def split_top(text):
    parts, depth, current = [], 0, []
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(existing(path)).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1).lstrip("\\"))
            for statement in match.group(3).split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                head = statement.split(None, 1)[0]
                if head in ("input", "output", "inout", "wire"):
                    declared = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                    for name in declared.group(5).split(","):
                        name = name.strip()
                        if declared.group(2):
                            module.widths[name] = (int(declared.group(3)), int(declared.group(4)))
                        if head != "wire":
                            module.ports[name] = head
                elif head == "assign":
                    left, right = statement[len("assign"):].split("=", 1)
                    for target, source in zip(module.bits(left), module.bits(right)):
                        module.aliases[target] = source
                else:
                    instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
                    if not instance:
                        raise CannotRun(f"{path}: cannot read the statement {statement[:80]}")
                    pins = {}
                    for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                        pins[pin.group(1)] = module.bits(pin.group(2))
                    module.instances.append((instance.group(1).lstrip("\\"), instance.group(2).lstrip("\\"), pins))
            modules[module.name] = module
    if not modules:
        raise CannotRun("no module in the netlists")
    return modules


class Chains:
    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.pins = {instance: pins for cell, instance, pins in self.module.instances}
        self.loads = defaultdict(list)
        self.sub = {}
        self.flops = 0
        self.plain_flops = []
        self.scan_flops = set()
        for cell, instance, pins in self.module.instances:
            if cell in modules:
                self.sub[instance] = (cell, Chains(modules, cell))
                self.flops += self.sub[instance][1].flops
                self.plain_flops += [f"{instance}/{flop}" for flop in self.sub[instance][1].plain_flops]
            elif FLOP.match(cell):
                self.flops += 1
                if "SCD" in pins:
                    self.scan_flops.add(instance)
                else:
                    self.plain_flops.append(instance)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    self.loads[self.module.net(bit)].append((cell, instance, pin, index, pins))
        outputs = {}
        for port, direction in self.module.ports.items():
            if direction == "output":
                for bit in self.module.port_bits(port):
                    outputs.setdefault(self.module.net(bit), []).append(bit)
        self.outputs = outputs
        inputs = self.module.port_bits("scan_in") if "scan_in" in self.module.ports else []
        self.inputs = sorted(inputs, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0)
        self.map = {bit: self.trace(bit) for bit in self.inputs}

    def next_stops(self, net):
        stops, seen, frontier = [], set(), [(self.module.net(net), False)]
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.outputs.get(net, []):
                if bit.startswith("scan_out"):
                    stops.append(("port", bit, inverted))
            for cell, instance, pin, index, pins in self.loads.get(net, []):
                if pin == "SCD" and instance in self.scan_flops:
                    stops.append(("flop", instance, inverted))
                elif instance in self.sub and pin == "scan_in":
                    stops.append(("block", (instance, pins["scan_in"][index]), inverted))
                else:
                    for pattern, output, inverts in PASSING:
                        if pattern.match(cell) and pin == "A" and output in pins:
                            frontier.append((self.module.net(pins[output][0]), inverted ^ inverts))
        return stops

    def trace(self, start):
        length, inverted, net, visited = 0, False, start, set()
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                names = ", ".join(str(stop[1]) for stop in stops) or "nothing"
                return {"end": None, "length": length, "inverted": inverted, "error": f"after {length} flops it reaches {names}"}
            kind, where, flipped = stops[0]
            inverted ^= flipped
            if kind == "port":
                return {"end": where, "length": length, "inverted": inverted, "error": None}
            if where in visited:
                return {"end": None, "length": length, "inverted": inverted, "error": "it loops"}
            visited.add(where)
            if kind == "flop":
                length += 1
                net = self.pins[where]["Q"][0]
            else:
                instance, bit = where
                cell, inner = self.sub[instance]
                inner_result = inner.map.get(self.inner_bit(bit, instance))
                if not inner_result or inner_result["error"]:
                    return {"end": None, "length": length, "inverted": inverted, "error": f"the chain inside {instance} is broken"}
                length += inner_result["length"]
                inverted ^= inner_result["inverted"]
                out_index = int(re.search(r"\[(\d+)\]", inner_result["end"]).group(1))
                outputs = self.pins[instance]["scan_out"]
                net = outputs[len(outputs) - 1 - out_index]

    def inner_bit(self, net, instance):
        bits = self.pins[instance]["scan_in"]
        for index, bit in enumerate(bits):
            if self.module.net(bit) == self.module.net(net):
                return f"scan_in[{len(bits) - 1 - index}]"
        return None


def write_netlist(odb, output, work, timeout):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {output}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)], work / "write_netlist.log", timeout)
    return str(output)


def default_netlists(level, work, timeout):
    levels = ["thp_lane"] if level == "thp_lane" else ["thp_top", "thp_lane"]
    final = [SIGNOFF / name / "layout" / "final.v" for name in levels]
    if all(path.is_file() for path in final):
        return [str(path) for path in final], "final"
    netlists, stages = [], []
    for name in levels:
        results = FLOW / name / "results" / "ihp-sg13g2" / name / "base"
        found = [results / stage for stage in STAGES if (results / stage).is_file()]
        if not found:
            raise CannotRun(f"{name} has no placed database with scan chains under {results}")

        # a snapshot first, because the flow may rewrite the database meanwhile
        snapshot = work / f"{name}_{found[0].name}"
        shutil.copyfile(found[0], snapshot)
        netlists.append(write_netlist(snapshot, work / f"{name}.v", work, timeout))
        stages.append(f"{name} {found[0].stem}")
    return netlists, ", ".join(stages)


def cell_models(work):
    # a flop's Q gets 10 ps, because icarus loses bits behind a zero-delay clock tree otherwise
    text = Path(existing(CELLS / "sg13g2_stdcell.v")).read_text()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    for number, module in enumerate(modules):
        if re.search(r"\bihp_dff", module):
            modules[number] = re.sub(r"^(\s*)buf \((Q|Q_N),", r"\1buf #(0.01) (\2,", module, flags=re.M)
    output = work / "cells.v"
    output.write_text("".join(modules))
    srams = sorted(str(path) for path in SRAMS.glob("RM_IHPSG13_1P_*_bm_bist.v") if "_core_" not in path.name)
    return [str(output), existing(CELLS / "sg13g2_udp.v"), *srams, existing(SRAMS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


def bench(module, chains, cycles, work, seed):
    width = len(chains.inputs)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port, direction in module.ports.items():
        high, low = module.widths.get(port, (0, 0))
        size = abs(high - low) + 1
        if direction == "output":
            lines.append(f"  wire [{size - 1}:0] {port};")
            connections.append(f"    .{port}({port})")
        elif port in CLOCKS:
            connections.append(f"    .{port}(clock)")
        elif port in RESETS or port in ("test_mode", "scan_en"):
            connections.append(f"    .{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f"    .{port}(scan_data)")
        else:
            connections.append(f"    .{port}({size}'d0)")
    if "scan_out" not in module.ports or "scan_in" not in module.ports:
        raise CannotRun(f"{module.name} has no scan_in and scan_out ports")
    lines += [
        "  logic clock = 1'b0;",
        f"  logic [{width - 1}:0] scan_data = '0;",
        f"  integer seed = {seed};",
        f"  always #({PERIOD_NS / 2}) clock = ~clock;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  initial begin",
        f"    repeat ({cycles}) begin",
        "      @(negedge clock);",
        '      $display("SHIFT %b", scan_out);',
        f"      scan_data = $random(seed);",
        '      $display("DRIVE %b", scan_data);',
        "    end",
        '    $display("SHIFT END");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = work / "scan_shift_tb.sv"
    path.write_text("\n".join(lines) + "\n")
    return str(path)


def measure(driven, sampled, chain, expected, inverted):
    def fits(length):
        span = range(length, len(sampled))
        if len(span) < 64:
            return False
        for cycle in span:
            bit = sampled[cycle][chain]
            if bit not in "01" or (bit == "1") != ((driven[cycle - length][chain] == "1") ^ inverted):
                return False
        return True

    if expected is not None and fits(expected):
        return expected
    return next((length for length in range(0, len(sampled) - 64) if fits(length)), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="thp_lane", choices=["thp_lane", "thp_top"])
    parser.add_argument("--netlist", action="append", default=[], help="netlists, the level's own first")
    parser.add_argument("--work", default=None)
    parser.add_argument("--write-netlist", metavar="FILE", help="write the level's own netlist, and stop")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    started = time.time()
    try:
        for tool in ("iverilog", "vvp") + (() if args.netlist else ("openroad",)):
            if not shutil.which(tool):
                raise CannotRun(f"{tool} is not installed")
        work = Path(args.work or ROOT / "build" / "checks" / f"scan_shift_{args.level}")
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        if args.netlist:
            netlists, stage = [existing(Path(path).resolve()) for path in args.netlist], "given"
        else:
            netlists, stage = default_netlists(args.level, work, args.timeout)
        print(f"scan_shift: {args.level} netlists ({stage}): {' '.join(netlists)}")
        if args.write_netlist:
            shutil.copyfile(netlists[0], args.write_netlist)
            print(f"scan_shift: wrote {args.write_netlist}")
            return

        modules = read_netlists(netlists)
        if args.level not in modules:
            raise CannotRun(f"no module {args.level} in the netlists")
        chains = Chains(modules, args.level)
        if not chains.inputs:
            raise CannotRun(f"{args.level} has no scan_in port")

        problems = []
        for bit in chains.inputs:
            result = chains.map[bit]
            wanted = bit.replace("scan_in", "scan_out")
            if result["error"]:
                problems.append(f"{bit}: {result['error']}")
            elif result["end"] != wanted:
                problems.append(f"{bit} ends at {result['end']}, not {wanted}")
        on_chains = sum(result["length"] for result in chains.map.values())
        if chains.plain_flops:
            problems.append(f"{len(chains.plain_flops)} flops have no scan input, first {chains.plain_flops[0]}")
        if on_chains != chains.flops:
            problems.append(f"{chains.flops - on_chains} of {chains.flops} flops are on no chain")

        longest = max(result["length"] for result in chains.map.values())
        cycles = longest + 128
        top = bench(modules[args.level], chains, cycles, work, args.seed)
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(work / "sim.vvp"), top, *netlists,
             *cell_models(work)], work / "compile.log", args.timeout)
        run(["vvp", "-n", str(work / "sim.vvp")], work / "sim.log", args.timeout)
    except CannotRun as error:
        verdict(False, f"cannot run: {error}")

    log = (work / "sim.log").read_text()
    sampled = [bits[::-1] for bits in re.findall(r"^SHIFT ([01xz]+)$", log, re.M)]
    driven = [bits[::-1] for bits in re.findall(r"^DRIVE ([01xz]+)$", log, re.M)]
    if "SHIFT END" not in log or len(sampled) != cycles or len(driven) != cycles:
        verdict(False, f"cannot run: the simulation ended early, see {work / 'sim.log'}")

    lengths = []
    for index, bit in enumerate(chains.inputs):
        chain = int(re.search(r"\[(\d+)\]", bit).group(1))
        result = chains.map[bit]
        expected = None if result["error"] else result["length"]
        measured = measure(driven, sampled, chain, expected, result["inverted"])
        lengths.append(measured if measured is not None else "none")
        if measured != expected:
            problems.append(f"chain {chain}: the pattern emerges after {measured if measured is not None else 'no'} "
                            f"cycles, the netlist gives {expected} flops")

    seconds = time.time() - started
    summary = (f"{len(chains.inputs)} chains, {chains.flops} flops, lengths {'/'.join(map(str, lengths))}, "
               f"{cycles} shift cycles, {seconds:.0f} s")
    for problem in problems[:10]:
        print(f"scan_shift: {problem}")
    verdict(not problems, f"{args.level}: {summary}")


if __name__ == "__main__":
    main()
