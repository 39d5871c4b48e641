#!/usr/bin/env bash
set -u

checked=0
missing=0

lack() {
    echo "preflight: missing $1"
    missing=$((missing + 1))
}

# executable NAME USE
executable() {
    checked=$((checked + 1))
    type -P "$1" > /dev/null || lack "$1, not found on PATH ($2)"
}

# module PYTHON NAME USE; a python that is not found is reported by its own executable line
module() {
    checked=$((checked + 1))
    type -P "$1" > /dev/null || return 0
    "$1" -c "import $2" > /dev/null 2>&1 || lack "Python module $2 in $1 ($3)"
}

# present PATH USE
present() {
    checked=$((checked + 1))
    [ -e "$1" ] || lack "$1 ($2)"
}

# matching PATTERN USE
matching() {
    checked=$((checked + 1))
    compgen -G "$1" > /dev/null || lack "no file matches $1 ($2)"
}

# slang YOSYS USE
slang() {
    checked=$((checked + 1))
    type -P "$1" > /dev/null || return 0
    "$1" -p "help read_slang" 2>&1 | grep -q "read_slang \[options\]" || lack "read_slang in $1 ($2)"
}

# tools on PATH
executable "$SIGNOFF" "the sign-off runs of both levels and the sky130 reference"
executable "$OPENROAD_EXE" "lane views, floorplan checks, flat timing, scan shift"
executable yosys "four-state simulation, comparison with the sky130 reference"
executable sta "the sky130 reference's timing, flat timing"
executable iverilog "four-state simulation, scan shift"
executable vvp "four-state simulation, scan shift"
executable verilator "comparison with the sky130 reference"
executable g++ "Verilator's builds"
executable perl "Verilator"
executable time "the flow's stage logs (env time)"
executable "$PYTHON" "make model-test, the project's checks, stage stamps"
executable "$KLAYOUT_PYTHON" "TopMetal2 spacing, strict antenna check"
slang yosys "four-state simulation"

# python modules
module "$PYTHON" pytest "make model-test"
module "$PYTHON" numpy "make model-test"
module "$KLAYOUT_PYTHON" klayout.db "TopMetal2 spacing, strict antenna check"
module "$KLAYOUT_PYTHON" klayout.rdb "strict antenna check"

# openroad's own python
checked=$((checked + 1))
if type -P "$OPENROAD_EXE" > /dev/null; then
    script=$(mktemp --suffix=.py)
    echo "import odb" > "$script"
    "$OPENROAD_EXE" -exit -no_init -no_splash -python "$script" > /dev/null 2>&1 || \
        lack "Python module odb in $OPENROAD_EXE -python (lane views, floorplan checks)"
    rm -f "$script"
fi

# the flow's own tools, as its makefiles resolve them
present "$FLOW_HOME/Makefile" "OpenROAD-flow-scripts, FLOW_HOME"
if [ -e "$FLOW_HOME/Makefile" ]; then
    settings=$(cd / && make -s --no-print-directory -f "$FLOW_HOME/Makefile" \
        DESIGN_CONFIG="$THP_ROOT/flow/thp_lane/config.mk" WORK_HOME="$THP_ROOT/build/flow/thp_lane" \
        print-OPENROAD_EXE print-YOSYS_EXE print-KLAYOUT_CMD print-PYTHON_EXE 2> /dev/null)
    checked=$((checked + 1))
    [ -n "$settings" ] || lack "the flow's tool settings, which $FLOW_HOME/Makefile did not print"
    setting() { echo "$settings" | sed -n "s/^$1: //p"; }
    flow_openroad=$(setting OPENROAD_EXE)
    flow_yosys=$(setting YOSYS_EXE)
    flow_klayout=$(setting KLAYOUT_CMD)
    flow_python=$(setting PYTHON_EXE)
    executable "${flow_openroad:-openroad}" "the flow's OPENROAD_EXE"
    executable "${flow_yosys:-yosys}" "the flow's YOSYS_EXE"
    slang "${flow_yosys:-yosys}" "the flow's synthesis"
    flow_klayout=${flow_klayout%% *}
    executable "${flow_klayout:-klayout}" "the flow's KLAYOUT_CMD, GDS of both levels"
    executable "${flow_python:-python3}" "the flow's PYTHON_EXE"
    module "${flow_python:-python3}" yaml "the flow's defaults"
fi

# kits
platform=$FLOW_HOME/platforms/ihp-sg13g2
ihp=$PDK_ROOT/ihp-sg13g2/libs.ref
sky=$PDK_ROOT/sky130A/libs.ref
for corner in slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C; do
    present "$platform/lib/sg13g2_stdcell_$corner.lib" "the IHP levels' flow, flat timing"
done
present "$FLOW_HOME/platforms/sky130hd/config.mk" "the sky130 reference's synthesis"
present "$ihp/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "four-state simulation"
present "$ihp/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "four-state simulation, scan shift"
present "$ihp/sg13g2_stdcell/verilog/sg13g2_udp.v" "four-state simulation, scan shift"
for sram in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    for view in lef/$sram.lef gds/$sram.gds verilog/$sram.v lib/${sram}_slow_1p08V_125C.lib \
        lib/${sram}_fast_1p32V_m55C.lib lib/${sram}_typ_1p20V_25C.lib; do
        present "$ihp/sg13g2_sram/$view" "the IHP SRAMs"
    done
done
present "$ihp/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "four-state simulation, scan shift"
present "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc" "strict antenna check"
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    present "$sky/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib" "the sky130 reference's timing"
done
for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    present "$sky/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib" "the sky130 reference's synthesis and timing"
done
matching "$sky/sky130_sram_macros/verilog/sky130_sram_*.v" "comparison with the sky130 reference"

if [ "$missing" -gt 0 ]; then
    echo "preflight: FAIL $missing of $checked items missing"
    exit 1
fi
echo "preflight: PASS $checked tools, Python modules and kit files found"
