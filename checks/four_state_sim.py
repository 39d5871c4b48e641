#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import time
from functools import partial
from pathlib import Path

import check_run
from check_run import CannotRun, existing, run

ROOT = Path(__file__).resolve().parent.parent
verdict = partial(check_run.verdict, "four_state_sim")
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog"
SRAMS = KIT / "sg13g2_sram" / "verilog"

# scan_out is left out, because in a netlist it shows the last flop of each chain, a datapath register without reset
CONTROL = ["tone_out_valid", "tone_out_sos", "upd_ready", "reg_ack"]


def need(*tools):
    for tool in tools:
        if not shutil.which(tool):
            raise CannotRun(f"{tool} is not installed")


def sram_models(design):
    names = [name for name in design["macros"] if name.startswith("RM_IHPSG13")]
    return [existing(SRAMS / f"{name}.v") for name in names] + [existing(SRAMS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


def elaborate(design, sources, work, timeout):
    files = []
    for pattern in design["files"]:
        found = sorted(glob.glob(str(sources / pattern)))
        if not found:
            raise CannotRun(f"{pattern} of design.json matches no file under {sources}")
        files += found

    # yosys elaborates the RTL into plain Verilog with the same registers, because icarus cannot read automatic
    # variables in a static block or some multi-dimensional array selects
    output = work / "rtl.v"
    lib = existing(KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")
    script = "; ".join([
        f"read_verilog -lib -DFUNCTIONAL {' '.join(sram_models(design)[:-1])}",
        f"read_liberty -lib {lib}",
        f"read_slang --top {design['top']} {' '.join(files)}",
        f"hierarchy -top {design['top']}",
        "proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr -selected {output}",
    ])
    run(["yosys", "-q", "-p", script], work / "yosys.log", timeout)
    return [str(output)]


def cell_models(work):
    # a flop's Q gets 10 ps, so that flops behind a zero-delay clock tree or gate sample the old value
    text = Path(existing(CELLS / "sg13g2_stdcell.v")).read_text()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    for number, module in enumerate(modules):
        if re.search(r"\bihp_dff", module):
            modules[number] = re.sub(r"^(\s*)buf \((Q|Q_N),", r"\1buf #(0.01) (\2,", module, flags=re.M)
    output = work / "cells.v"
    output.write_text("".join(modules))
    return [str(output), existing(CELLS / "sg13g2_udp.v")]


def bench(design, work, cycles):
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = [design["reset"]] + design.get("more_resets", [])
    if any(reset["active"] != "low" for reset in resets):
        raise CannotRun("the bench drives active-low resets only")
    slowest = max(clocks.values())
    release = 5 * slowest
    settle = 4 * slowest
    core = design["clocks"][0]["port"]
    lines = ["`timescale 1ns/1ps", "module four_state_tb;"]
    for port in clocks:
        lines.append(f"  logic {port} = 1'b0;")
        lines.append(f"  always #({clocks[port] / 2}) {port} = ~{port};")
    for reset in resets:
        lines.append(f"  logic {reset['port']} = 1'b0;")
    lines += [
        "  logic tone_out_valid;",
        "  logic tone_out_sos;",
        "  logic [9:0] tone_out_index;",
        "  logic [95:0] tone_out_data;",
        "  logic upd_ready;",
        "  logic reg_ack;",
        "  logic [31:0] reg_rdata;",
        "  logic [19:0] scan_out;",
        "  integer samples = 0;",
        "  integer unknown = 0;",
        "",
        f"  {design['top']} dut (",
        *[f"    .{port}({port})," for port in clocks],
        *[f"    .{reset['port']}({reset['port']})," for reset in resets],
        "    .tone_in_valid(1'b0),",
        "    .tone_in_sos(1'b0),",
        "    .tone_in_index(10'd0),",
        "    .tone_in_data(96'd0),",
        "    .tone_out_valid(tone_out_valid),",
        "    .tone_out_sos(tone_out_sos),",
        "    .tone_out_index(tone_out_index),",
        "    .tone_out_data(tone_out_data),",
        "    .upd_valid(1'b0),",
        "    .upd_data(64'd0),",
        "    .upd_ready(upd_ready),",
        "    .reg_req(1'b0),",
        "    .reg_we(1'b0),",
        "    .reg_addr(12'd0),",
        "    .reg_wdata(32'd0),",
        "    .reg_ack(reg_ack),",
        "    .reg_rdata(reg_rdata),",
        "    .test_mode(1'b0),",
        "    .scan_en(1'b0),",
        "    .scan_in(20'd0),",
        "    .scan_out(scan_out)",
        "  );",
        "",
        "  initial begin",
        f"    #({release});",
        *[f"    {reset['port']} = 1'b1;" for reset in resets],
        f"    #({settle});",
        f"    repeat ({cycles}) @(posedge {core});",
        '    $display("FOUR_STATE samples %0d unknown %0d", samples, unknown);',
        "    $finish;",
        "  end",
        "",
    ]

    # every control output on the falling edge of every clock, once the resets have settled
    for port in clocks:
        lines.append(f"  always @(negedge {port}) begin")
        lines.append(f"    if ($realtime > {release + settle}) begin")
        for signal in CONTROL:
            lines += [
                "      samples = samples + 1;",
                f"      if ({signal} !== 1'b0 && {signal} !== 1'b1) begin",
                "        unknown = unknown + 1;",
                f'        if (unknown <= 10) $display("FOUR_STATE {signal} is %b at %0.3f ns", {signal}, $realtime);',
                "      end",
            ]
        lines += ["    end", "  end", ""]
    lines.append("endmodule")
    path = work / "four_state_tb.sv"
    path.write_text("\n".join(lines) + "\n")
    return str(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--sources", default=str(ROOT), help="folder that the design's file list is read from")
    parser.add_argument("--netlist", action="append", default=[], help="gate netlists in place of the RTL")
    parser.add_argument("--work", default=None)
    parser.add_argument("--cycles", type=int, default=2000)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    started = time.time()
    try:
        need("iverilog", "vvp")
        design = json.loads(Path(existing(args.design)).read_text())
        kind = "netlist" if args.netlist else "rtl"
        work = Path(args.work or ROOT / "build" / "checks" / f"four_state_sim_{kind}")
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        if args.netlist:
            sources = [existing(Path(netlist).resolve()) for netlist in args.netlist]
        else:
            need("yosys")
            sources = elaborate(design, Path(args.sources).resolve(), work, args.timeout)
        models = cell_models(work) + sram_models(design)
        top = bench(design, work, args.cycles)

        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(work / "sim.vvp"), top, *sources, *models],
            work / "compile.log", args.timeout)
        run(["vvp", "-n", str(work / "sim.vvp")], work / "sim.log", args.timeout)
        log = (work / "sim.log").read_text()
    except CannotRun as error:
        verdict(False, f"cannot run: {error}")

    for line in log.splitlines():
        if line.startswith("FOUR_STATE ") and " is " in line:
            print(line)
    summary = re.search(r"^FOUR_STATE samples (\d+) unknown (\d+)$", log, re.M)
    if not summary or int(summary.group(1)) == 0:
        verdict(False, f"cannot run: the simulation ended without its summary, see {work / 'sim.log'}")
    samples, unknown = int(summary.group(1)), int(summary.group(2))
    seconds = time.time() - started
    verdict(unknown == 0, f"{kind}: {unknown} unknown of {samples} control output samples after reset "
                          f"({', '.join(CONTROL)}; {args.cycles} cycles, {seconds:.0f} s)")


if __name__ == "__main__":
    main()
