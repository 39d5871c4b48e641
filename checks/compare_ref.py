#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import time
from functools import partial
from pathlib import Path

import check_run
from check_run import CannotRun, existing

ROOT = Path(__file__).resolve().parent.parent
verdict = partial(check_run.verdict, "compare_ref")
run = partial(check_run.run, cwd=ROOT)
KITS = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
IHP = KITS / "ihp-sg13g2" / "libs.ref"
SKY = KITS / "sky130A" / "libs.ref"
LATENCY_LIMIT = 46
# exit criterion 3 of the specification: a 64-tone coefficient update in at most 100 cycles a tone
UPDATE_LIMIT = 100.0
TARGETS = ["rtl", "sky130", "ihp"]

IHP_SYNTH = {
    "thp_top": ROOT / "build/flow/thp_top/results/ihp-sg13g2/thp_top/base/1_2_yosys.v",
    "thp_lane": ROOT / "build/flow/thp_lane/results/ihp-sg13g2/thp_lane/base/1_2_yosys.v",
}
REF_SYNTH = ROOT / "build/ref/results/sky130hd/thp_ref_sky130/base/1_2_yosys.v"

# the kit's Liberty has no function for its clock gates, so these stand in
CLOCK_GATES = """
module sg13g2_lgcp_1 (output wire GCLK, input wire CLK, input wire GATE);
  logic enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

SKY_CLOCK_GATES = "\n".join(f"""
module sky130_fd_sc_hd__{name}_{size} (output wire GCLK, input wire CLK, input wire GATE{", input wire SCE" if name[0] == "s" else ""});
  logic enable;
  always_latch if (!CLK) enable = GATE{" | SCE" if name[0] == "s" else ""};
  assign GCLK = CLK & enable;
endmodule
""" for name in ("dlclkp", "sdlclkp") for size in (1, 2, 4))


def ihp_cells(work, timeout):
    lib = existing(IHP / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = work / "ihp_cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {lib}; write_verilog -noattr {cells}"],
        work / "ihp_cells.log", timeout)
    gates = work / "ihp_clock_gates.sv"
    gates.write_text(CLOCK_GATES)
    srams = [path for path in sorted(glob.glob(str(IHP / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_*_bm_bist.v"))) if "_core_" not in path]
    return [str(cells), str(gates), *srams, existing(IHP / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


def sky_cells(work, timeout):
    # cells come from Liberty, because the kit's UDP-based models kept every tone inside the lanes in verilator
    lib = existing(SKY / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib")
    cells = work / "sky130_cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {lib}; write_verilog -noattr {cells}"],
        work / "sky130_cells.log", timeout)
    gates = work / "sky130_clock_gates.sv"
    gates.write_text(SKY_CLOCK_GATES)
    models = [str(cells), str(gates)]

    # the macros' own read and write messages are turned off, as they would fill the log
    srams = sorted(glob.glob(str(SKY / "sky130_sram_macros" / "verilog" / "sky130_sram_*.v")))
    if not srams:
        raise CannotRun("the sky130 SRAM models are missing")
    for path in srams:
        quiet = work / Path(path).name
        quiet.write_text(re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", Path(path).read_text()))
        models.append(str(quiet))
    return models


def inverted(netlist, bit, work):
    # the top is renamed, and a wrapper of its old name inverts the bit
    text = Path(existing(netlist)).read_text()
    header = re.search(r"^module\s+\\?thp_top\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    port, index = re.fullmatch(r"(\w+)\[(\d+)\]", bit).groups()
    if not header:
        raise CannotRun(f"{netlist} has no module thp_top")
    declared = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w\s,]+?)\s*;", header.group(2), re.M)
    ports = [(direction, width or "", name.strip()) for direction, width, names in declared for name in names.split(",")]
    widths = {name: width for direction, width, name in ports}
    if port not in widths or widths[port] == "" or [d for d, w, n in ports if n == port] != ["output"]:
        raise CannotRun(f"thp_top of {netlist} has no output bus {port}")
    size = int(re.match(r"\[(\d+):", widths[port]).group(1)) + 1
    wrapper = [f"module thp_top ({', '.join(name for _, _, name in ports)});"]
    wrapper += [f"  {direction} {width} {name};" for direction, width, name in ports]
    wrapper += [f"  wire {widths[port]} inner_{port};", f"  thp_top_inverted u_inner ("]
    wrapper += [",\n".join(f"    .{name}({'inner_' + name if name == port else name})" for _, _, name in ports), "  );"]
    wrapper += [f"  assign {port} = inner_{port} ^ ({size}'d1 << {index});", "endmodule", ""]
    renamed = re.sub(r"^module\s+\\?thp_top\s*\(", "module thp_top_inverted (", text, count=1, flags=re.M)
    output = work / "thp_top_inverted.v"
    output.write_text(renamed + "\n" + "\n".join(wrapper))
    return str(output)


def without_lane_parameters(netlist, work):
    # the top's synthesized netlist passes the lane's elaborated parameters to the black box, which the lane's
    # own netlist does not have, and verilator stops on them
    text = Path(existing(netlist)).read_text()
    plain, count = re.subn(r"(\bthp_lane\s*)#\(\s*\.\w+\([^()]*\)(?:\s*,\s*\.\w+\([^()]*\))*\s*\)", r"\1", text)
    if not count:
        return netlist
    output = work / "thp_top_plain.v"
    output.write_text(plain)
    return str(output)


def rtl_files(design):
    files = []
    for pattern in design["files"]:
        found = sorted(glob.glob(str(ROOT / pattern)))
        if not found:
            raise CannotRun(f"{pattern} of design.json matches no file")
        files += found
    return files


def build(name, sources, bench, work, timeout):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", str(folder / "obj"), "--top-module", bench["top"], "-o", "bench", "-O1",
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               *sources, *[str(ROOT / path) for path in bench["files"]]]
    started = time.time()
    run(command, folder / "build.log", timeout)
    return folder / "obj" / "bench", time.time() - started


def simulate(name, binary, plusargs, period, work, timeout):
    label = plusargs.replace("+", "").replace(" ", ",")
    log = work / name / f"run.{label}.log"
    started = time.time()
    # a failing bench stops with a non-zero exit after its figures, which are still compared
    try:
        with open(log, "w") as out:
            subprocess.run([str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"],
                           stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the bench timed out after {timeout} s, see {log}")
    text = log.read_text()
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    lines = [line for line in text.splitlines() if line.strip()]
    passed = "BENCH PASS" in lines[-5:] and "BENCH FAIL" not in text
    return {"figures": figures, "passed": passed, "seconds": time.time() - started, "log": log}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ref", default=str(REF_SYNTH), help="netlist of the sky130 reference")
    parser.add_argument("--top", default=None, help="netlist of the IHP top")
    parser.add_argument("--lane", default=None, help="netlist of the IHP lane")
    parser.add_argument("--runs", default="workload,update", help="comma-separated run names, or all")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "compare_ref"))
    parser.add_argument("--invert", metavar="BIT", help="invert this output bit of the IHP top, to see the check fail")
    parser.add_argument("--targets", default=",".join(TARGETS), help="for a look at some alone; the check then fails")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    started = time.time()
    try:
        for tool in ("verilator", "yosys"):
            if not shutil.which(tool):
                raise CannotRun(f"{tool} is not installed")
        design = json.loads(Path(existing(ROOT / "design.json")).read_text())
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        runs = [entry for entry in bench["plusargs"]
                if args.runs == "all" or entry.replace("+test=", "").split()[0] in args.runs.split(",")]
        if not runs:
            raise CannotRun(f"no run of design.json is named {args.runs}")

        # final netlists once sign-off has written them, else the synthesized ones
        final = {level: ROOT / "build" / "signoff" / level / "layout" / "final.v" for level in IHP_SYNTH}
        stage = "final" if all(path.is_file() for path in final.values()) else "synthesized"
        top = args.top or str(final["thp_top"] if stage == "final" else IHP_SYNTH["thp_top"])
        lane = args.lane or str(final["thp_lane"] if stage == "final" else IHP_SYNTH["thp_lane"])
        if args.top or args.lane:
            stage = "given"
        print(f"compare_ref: IHP netlists ({stage}): {top} and {lane}")
        print(f"compare_ref: sky130 netlist: {args.ref}")

        work = Path(args.work)
        for name in args.targets.split(","):
            if (work / name).exists():
                shutil.rmtree(work / name)
        work.mkdir(parents=True, exist_ok=True)
        top = without_lane_parameters(top, work)
        if args.invert:
            top = inverted(top, args.invert, work)
            print(f"compare_ref: {args.invert} of the IHP top is inverted in {top}")
        wanted = args.targets.split(",")
        if not set(wanted) <= set(TARGETS):
            raise CannotRun(f"--targets names only {', '.join(TARGETS)}")
        targets = {}
        if "rtl" in wanted:
            targets["rtl"] = [*rtl_files(design), *ihp_cells(work, args.timeout)[1:]]
        if "sky130" in wanted:
            targets["sky130"] = [existing(args.ref), *sky_cells(work, args.timeout)]
        if "ihp" in wanted:
            targets["ihp"] = [existing(top), existing(lane), *ihp_cells(work, args.timeout)]
    except CannotRun as error:
        verdict(False, f"cannot run: {error}")

    # every target is built and run even when another fails, so that one pass shows all
    results = {}
    for name, sources in targets.items():
        try:
            binary, seconds = build(name, sources, bench, work, args.timeout)
        except CannotRun as error:
            print(f"compare_ref: {name} bench not built: {error}")
            results |= {(name, plusargs): {"error": str(error)} for plusargs in runs}
            continue
        print(f"compare_ref: {name} bench built in {seconds:.0f} s")
        for plusargs in runs:
            try:
                result = simulate(name, binary, plusargs, period, work, args.timeout)
            except CannotRun as error:
                print(f"compare_ref: {name} {plusargs}: {error}")
                results[(name, plusargs)] = {"error": str(error)}
                continue
            results[(name, plusargs)] = result
            figures = result["figures"]
            print(f"compare_ref: {name} {plusargs}: {'BENCH PASS' if result['passed'] else 'BENCH FAIL'}, "
                  f"digest {figures.get('output_digest', 'none')}, latency {figures.get('latency_cycles', 'none')}, "
                  f"update {figures.get('update_cycles_per_tone', 'none')} cycles a tone, {result['seconds']:.0f} s")

    problems = []
    latencies = []
    updates = []
    if set(targets) != set(TARGETS):
        problems.append(f"only {', '.join(targets)} simulated, so the comparison is incomplete")
    for plusargs in runs:
        digests, latency = {}, {}
        for name in targets:
            result = results[(name, plusargs)]
            if "error" in result:
                problems.append(f"{name} {plusargs}: {result['error']}")
                continue
            if not result["passed"]:
                problems.append(f"{name} {plusargs} did not pass, see {result['log']}")
            for figure, found in (("output_digest", digests), ("latency_cycles", latency)):
                if figure in result["figures"]:
                    found[name] = result["figures"][figure]
                else:
                    problems.append(f"{name} {plusargs} printed no {figure}")
        if len(set(digests.values())) > 1:
            problems.append(f"{plusargs}: output digests differ ({', '.join(f'{name} {value}' for name, value in digests.items())})")
        if len(set(latency.values())) > 1:
            problems.append(f"{plusargs}: latencies differ ({', '.join(f'{name} {value}' for name, value in latency.items())})")
        if plusargs == "+test=update":
            update = {}
            for name in targets:
                result = results[(name, plusargs)]
                if "error" in result:
                    continue
                if "update_cycles_per_tone" not in result["figures"]:
                    problems.append(f"{name} {plusargs} printed no update_cycles_per_tone")
                    continue
                update[name] = float(result["figures"]["update_cycles_per_tone"])
                if update[name] > UPDATE_LIMIT:
                    problems.append(f"{name}: the update took {update[name]:.3f} cycles a tone, over {UPDATE_LIMIT:.0f}")
            if len(set(update.values())) > 1:
                problems.append(f"{plusargs}: update cycles differ ({', '.join(f'{name} {value}' for name, value in update.items())})")
            updates += list(update.values())
        latencies += [int(value) for value in latency.values()]
        if latency and max(map(int, latency.values())) > LATENCY_LIMIT:
            problems.append(f"{plusargs}: latency {max(map(int, latency.values()))} over {LATENCY_LIMIT} cycles")

    seconds = time.time() - started
    update = f"{max(updates):.3f}" if updates else "not run"
    summary = (f"{len(runs)} runs, latency {max(latencies) if latencies else 'none'} cycles (limit {LATENCY_LIMIT}), "
               f"update {update} cycles a tone (limit {UPDATE_LIMIT:.0f}), {seconds:.0f} s")
    if problems:
        verdict(False, "; ".join(problems) + f" ({summary})")
    verdict(True, f"identical output digests on the RTL, the sky130 reference and the IHP ({stage}) netlists, {summary}")

if __name__ == "__main__":
    main()
