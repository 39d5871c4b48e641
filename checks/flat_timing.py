#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import time
from concurrent.futures import ThreadPoolExecutor
from functools import partial
from pathlib import Path

import check_run
from check_run import CannotRun, existing

ROOT = Path(__file__).resolve().parent.parent
verdict = partial(check_run.verdict, "flat_timing")
run = partial(check_run.run, cwd=ROOT)
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
# the cells' views of the flow's platform, which the flow and sign-off read: the kit's own
# copy is a later revision whose pin capacitance ranges read 0.18 ns more setup and 0.06 ns
# more hold on the same paths of run T7
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
SIGNOFF = ROOT / "build" / "signoff"
FLOW = ROOT / "build" / "flow"
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
SRAMS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]

# the SRAMs' fast view is characterized at -55 C, the cells' at -40 C
CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}
MODES = {
    "func": ROOT / "constraints" / "thp_top.sdc",
    "shift": ROOT / "constraints" / "thp_top_shift.sdc",
}

SESSION = """
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {lane}
read_verilog {top}
link_design thp_top

# unannotated drivers by kind
proc parasitic_coverage {{}} {{
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set kind ""
    foreach line [split $report \\n] {{
        if {{[regexp {{^Found \\d+ (partially )?unannotated drivers}} $line -> partial]}} {{
            puts $line
            set kind [expr {{$partial eq "" ? "unannotated" : "partial"}}]
            set indent -1
        }} elseif {{[string trim $line] ne ""}} {{
            # a partially annotated driver is followed by its unannotated loads, indented deeper
            regexp {{^\\s*}} $line lead
            if {{$indent < 0}} {{ set indent [string length $lead] }}
            if {{[string length $lead] > $indent}} {{
                puts "FLAT load [string trim $line]"
                continue
            }}
            set name [string trim $line]
            set pin [sta::find_pin $name]
            if {{$kind eq "unannotated" && $pin ne "NULL" && [reaches_nothing $pin]}} {{
                puts "FLAT open $name"
            }} else {{
                puts "FLAT $kind $name"
            }}
        }}
    }}
}}

proc reaches_nothing {{pin}} {{
    set pins [$pin connected_pin_iterator]
    set loads 0
    while {{[$pins has_next]}} {{ if {{[[$pins next] is_load]}} {{ incr loads }} }}
    $pins finish
    return [expr {{$loads == 0}}]
}}

set top_spef {{{top_spef}}}
set lane_spef {{{lane_spef}}}
# keep sta's divider at '/': read_spef maps the spef's *DIVIDER | itself, and finds flat names such as
# u_reg_bank/_1617_ only under '/'
if {{$top_spef ne ""}} {{
    read_spef $top_spef
    foreach lane {{{lanes}}} {{ read_spef -path $lane $lane_spef }}
}}

set ::SIGNOFF_MODE {mode}
set ::env(SIGNOFF_MODE) {mode}
set ::clock_tree_built {propagated}
source {helper}
# The port budgets count from the mean clock arrival at the registers. The top's sign-off reads the
# lanes and the SRAMs as blocks, which the helper leaves out of that mean; this session reads the
# lanes' own registers (whose tree arrives about 1 ns before the engine's gated registers) and the
# SRAMs as cells, which moved the reference 0.3 ns and the port hold paths with it (T14 with L14:
# -0.298 ns on upd_data). The same sinks as at the top's sign-off are kept here.
# The SDC sources the helper again, which defines its procedures anew, so the sinks are narrowed
# each time that the helper has been sourced.
proc flat_budget_sinks {{command args}} {{
    if {{![string match "*{helper}*" $command]}} return
    if {{[info commands ::clock_arrival::latencies_of_all] ne ""}} {{ rename ::clock_arrival::latencies_of_all {{}} }}
    rename ::clock_arrival::latencies ::clock_arrival::latencies_of_all
    proc ::clock_arrival::latencies {{{{skip {{}}}}}} {{
        set found {{}}
        dict for {{clock pins}} [::clock_arrival::latencies_of_all [concat $skip {{{srams}}}]] {{
            dict for {{pin corners}} $pins {{
                if {{[regexp {{^({lane_pattern})/}} [sta::get_full_name $pin]]}} continue
                dict set found $clock $pin $corners
            }}
        }}
        puts "FLAT budget sinks [join [lmap clock [dict keys $found] {{list $clock [dict size [dict get $found $clock]]}}] {{, }}]"
        return $found
    }}
}}
flat_budget_sinks "source {helper}"
trace add execution source leave flat_budget_sinks
read_sdc {sdc}
if {{{propagated}}} {{ set_propagated_clock [all_clocks] }}

if {{$top_spef ne ""}} {{ parasitic_coverage }}
foreach side {{max min}} {{
    puts "FLAT $side worst [sta::format_time [sta::worst_slack_cmd $side] 4]"
    puts "FLAT $side total [sta::format_time [sta::total_negative_slack_cmd $side] 4]"
}}
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
"""


def libraries(corner):
    sram = CORNERS[corner]
    return [existing(CELLS / f"sg13g2_stdcell_{corner}.lib"),
            *[existing(KIT / "sg13g2_sram" / "lib" / f"{name}_{sram}.lib") for name in SRAMS]]


def final_inputs(lane_spef=None, top_run=SIGNOFF / "thp_top", lane_run=SIGNOFF / "thp_lane"):
    needed = {
        "top": top_run / "layout" / "final.v",
        "lane": lane_run / "layout" / "final.v",
    }
    for corner in CORNERS:
        needed[f"top {corner}"] = top_run / "parasitics" / f"{corner}.spef"
        needed[f"lane {corner}"] = Path(lane_spef) if lane_spef else lane_run / "parasitics" / f"{corner}.spef"
    missing = [str(path.relative_to(ROOT)) for path in needed.values() if not path.is_file()]
    if missing:
        raise CannotRun(f"the routed levels are not signed off yet, missing {', '.join(missing)}")
    return {key: str(path) for key, path in needed.items()}


def placed_inputs(work, timeout):
    found = {}
    for level, key in (("thp_top", "top"), ("thp_lane", "lane")):
        results = FLOW / level / "results" / "ihp-sg13g2" / level / "base"
        stages = [results / stage for stage in STAGES if (results / stage).is_file()]
        if not stages:
            raise CannotRun(f"{level} has no placed database under {results}")
        snapshot = work / f"{level}_{stages[0].name}"
        shutil.copyfile(stages[0], snapshot)
        script = work / f"{level}_netlist.tcl"
        script.write_text(f"read_db {snapshot}\nwrite_verilog {work / f'{level}.v'}\n")
        run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)], work / f"{level}_netlist.log", timeout)
        found[key] = str(work / f"{level}.v")
        print(f"flat_timing: dry run on {stages[0].relative_to(ROOT)}")
    return found


def session(mode, corner, inputs, dry, work, timeout):
    name = f"{mode}_{corner}"
    script = work / f"{name}.tcl"
    script.write_text(SESSION.format(
        libs=" ".join(libraries(corner)), lane=inputs["lane"], top=inputs["top"],
        top_spef="" if dry else inputs[f"top {corner}"], lane_spef="" if dry else inputs[f"lane {corner}"],
        lanes=" ".join(LANES), srams=" ".join(SRAMS), lane_pattern="|".join(LANES), mode=mode, propagated=0 if dry else 1, helper=existing("/opt/signoff/sdc.tcl"), sdc=existing(MODES[mode])))
    log = work / f"{name}.log"
    started = time.time()
    run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)], log, timeout)
    text = log.read_text()
    figures = {}
    for side, kind, value in re.findall(r"^FLAT (max|min) (worst|total) (\S+)$", text, re.M):
        try:
            figures[(side, kind)] = float(value)
        except ValueError:
            raise CannotRun(f"{name}: the slack {value} is no number, see {log}")
    if len(figures) != 4:
        raise CannotRun(f"{name}: the slack report is incomplete, see {log}")
    drivers = {kind: re.findall(rf"^FLAT {kind} (\S+)$", text, re.M) for kind in ("open", "unannotated", "partial")}
    if not dry:
        whole = re.search(r"^Found (\d+) unannotated drivers\.$", text, re.M)
        partial = re.search(r"^Found (\d+) partially unannotated drivers\.$", text, re.M)
        if not whole or not partial:
            raise CannotRun(f"{name}: no parasitic annotation report, see {log}")
        if (len(drivers["open"]) + len(drivers["unannotated"]) != int(whole.group(1))
                or len(drivers["partial"]) != int(partial.group(1))):
            raise CannotRun(f"{name}: the annotation report does not add up, see {log}")
        if not re.search(r"^FLAT budget sinks clk_\S+ \d+", text, re.M):
            raise CannotRun(f"{name}: the port budgets' sinks were not narrowed to the top's, see {log}")
    figures["open"] = drivers["open"]
    figures["unannotated"] = len(drivers["unannotated"]) + len(drivers["partial"])
    figures["unplaced"] = len(re.findall(r"^Warning \d+: \S+\.spef line \d+,", text, re.M))
    figures["seconds"] = time.time() - started
    return name, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dry-run", action="store_true", help="placed databases without parasitics; never passes")
    parser.add_argument("--func-sdc", help="constraints of the functional mode in place of the project's")
    parser.add_argument("--lane-spef", help="parasitics for the lanes at every corner in place of their own")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "flat_timing"))
    parser.add_argument("--top-run", default=str(SIGNOFF / "thp_top"), help="sign-off run folder of the top")
    parser.add_argument("--lane-run", default=str(SIGNOFF / "thp_lane"), help="sign-off run folder of the lane")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    started = time.time()
    if args.func_sdc:
        MODES["func"] = Path(args.func_sdc).resolve()
    try:
        for tool in ("sta",) + (("openroad",) if args.dry_run else ()):
            if not shutil.which(tool):
                raise CannotRun(f"{tool} is not installed")
        work = Path(args.work)
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        # a dry run keeps the clocks ideal, because the placed top has no clock tree yet
        inputs = placed_inputs(work, args.timeout) if args.dry_run else final_inputs(args.lane_spef, Path(args.top_run), Path(args.lane_run))

        # each corner in its own session, as at sign-off, two at a time
        jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=2) as pool:
            results = dict(pool.map(lambda job: session(*job, inputs, args.dry_run, work, args.timeout), jobs))
    except CannotRun as error:
        verdict(False, f"cannot run: {error}")

    problems = []
    for name, figures in results.items():
        print(f"flat_timing: {name}: setup WNS {figures[('max', 'worst')]:.3f} TNS {figures[('max', 'total')]:.3f}, "
              f"hold WNS {figures[('min', 'worst')]:.3f} TNS {figures[('min', 'total')]:.3f} ns, "
              f"{figures['unannotated']} unannotated drivers, {len(figures['open'])} open drivers, "
              f"{figures['unplaced']} spef lines not placed, {figures['seconds']:.0f} s")
        if figures["open"]:
            more = f" and {len(figures['open']) - 4} more in {work / name}.log" if len(figures["open"]) > 4 else ""
            print(f"flat_timing: {name}: open drivers {' '.join(figures['open'][:4])}{more}")
        if figures[("max", "worst")] < 0:
            problems.append(f"setup {name}")
        if figures[("min", "worst")] < 0:
            problems.append(f"hold {name}")
        # open drivers, such as the cts dummy loads and unused input ports, reach no load and so have no wire for
        # the extractor to write; they are listed and allowed
        if figures["unannotated"] > 0 and not args.dry_run:
            problems.append(f"unannotated drivers {name}")
        if figures["unplaced"] > 0:
            problems.append(f"spef names not in the netlist {name}")
    setup = min(figures[("max", "worst")] for figures in results.values())
    hold = min(figures[("min", "worst")] for figures in results.values())
    summary = f"worst setup {setup:.3f} ns, worst hold {hold:.3f} ns over {len(results)} sessions, {time.time() - started:.0f} s"
    if args.dry_run:
        verdict(False, f"dry run without parasitics, which never passes: {summary}")
    verdict(not problems, (f"negative slack or missing parasitics in {', '.join(problems)}: " if problems else "") + summary)


if __name__ == "__main__":
    main()
