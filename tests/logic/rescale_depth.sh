#!/usr/bin/env bash
# Logic depth of the exchange rescale on its own: synthesis as the top's flow maps it (area
# script of abc at the top's clock, slow cells), then OpenSTA to the rescale registers.
# Usage: tests/logic/rescale_depth.sh [NAME DESIGN.sv...]   (default: current RTL, written
# to build/logic/rescale_depth_rtl.*)
set -euo pipefail
cd "$(dirname "$0")/../.."

name=${1:-rtl}
shift || true
if [ $# -gt 0 ]; then
    sources=("$@")
else
    sources=(rtl/top/exchange_rescale.sv)
    [ -f rtl/top/exchange_rescale_datapath.sv ] && sources+=(rtl/top/exchange_rescale_datapath.sv)
fi

out=build/logic
mkdir -p "$out"
for tool in yosys sta; do
    command -v $tool >/dev/null || { echo "FAIL: $tool is not on PATH"; exit 1; }
done

flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
dont_use="-dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2"
prefix=$out/rescale_depth_$name

# SYNTHESIS
# The same steps as the flow's synthesis with ABC_AREA = 1 and ABC_CLOCK_PERIOD_IN_PS = 7142.
printf 'set_driving_cell sg13g2_buf_4\nset_load 6.0\n' > "$prefix.constr"
yosys -q -l "$prefix.yosys.log" -p "
    read_liberty -lib $liberty;
    read_slang ${sources[*]} rtl/common/clock_gate.sv --top exchange_rescale;
    hierarchy -check -top exchange_rescale;
    synth -top exchange_rescale -flatten -extra-map $flow_home/platforms/common/lcu_kogge_stone.v;
    opt -purge;
    dfflibmap -liberty $liberty $dont_use;
    opt;
    setundef -zero;
    abc -script $flow_home/scripts/abc_area.script -liberty $liberty $dont_use -constr $prefix.constr -D 7142;
    splitnets;
    opt_clean -purge;
    hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO;
    tee -o $prefix.stat stat -liberty $liberty;
    write_verilog -noattr $prefix.v"

# TIMING
# Inputs from the partition's output registers arrive 2.1 ns into the cycle; the scale table
# comes from a register bank that changes only under software.
cat > "$prefix.sta.tcl" <<TCL
read_liberty $liberty
read_verilog $prefix.v
link_design exchange_rescale
create_clock -name clk -period 7.142 [get_ports clk]
set_input_delay 2.1 -clock clk [get_ports {sample_i* sample_q* sample_mode* receiver_mode* sample_valid}]
set_input_delay 0 -clock clk [get_ports {scale_table* rst_n test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.005 [all_outputs]
set registers [all_registers -data_pins]
puts "WORST FROM THE MODES"
report_checks -path_delay max -from [get_ports {sample_mode* receiver_mode*}] -to \$registers -fields {fanout cap slew} -digits 3
puts "WORST FROM THE SAMPLES"
report_checks -path_delay max -from [get_ports {sample_i* sample_q*}] -to \$registers -fields {fanout cap slew} -digits 3
puts "WORST FROM THE SCALE TABLE"
report_checks -path_delay max -from [get_ports {scale_table*}] -to \$registers -digits 3
report_worst_slack -max -digits 3
TCL
sta -no_splash -exit "$prefix.sta.tcl" > "$prefix.timing" 2>&1

cells=$(awk '$NF == "cells" {print $1; exit}' "$prefix.stat")
area=$(awk '/Chip area/ {print $NF; exit}' "$prefix.stat")
arrival() {
    awk -v group="$1" '$0 == group {found = 1} found && /data arrival time/ {print $1; exit}' "$prefix.timing"
}
echo "$name: arrival at the registers from the modes $(arrival 'WORST FROM THE MODES') ns," \
     "from the samples $(arrival 'WORST FROM THE SAMPLES') ns (both with 2.1 ns input delay)," \
     "$cells cells, area $area um2"
