#!/usr/bin/env bash
# Unit timing estimate
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: scripts/unit_timing.sh MODULE [FILES...]" >&2
  echo "  FILES default to every rtl/*.sv; PERIOD_PS (889) and UNCERTAINTY_PS (27) can be overridden" >&2
  exit 2
fi

module=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
flow=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow/platforms/asap7
period=${PERIOD_PS:-889}
uncertainty=${UNCERTAINTY_PS:-27}
work=$root/build/unit/$module
mkdir -p "$work"

if [ $# -gt 0 ]; then
  files=("$@")
else
  files=("$root"/rtl/*.sv)
fi
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "FAIL: no such file $file" >&2; exit 1; }
done

# Unpack the SS libraries once
libdir=$root/build/unit/lib
mkdir -p "$libdir"
libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    source_lib=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -n 1)
    target=$libdir/$(basename "$source_lib" .gz)
    [ -s "$target" ] || gunzip -c "$source_lib" > "$target"
    libs+=("$target")
  done
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
ram_lib=$platform/lib/NLDM/fakeram_256x64.lib

# Build the yosys script with the flow's synthesis settings
printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > "$work/abc.constr"
liberty_args=""
for lib in "${libs[@]}"; do
  liberty_args="$liberty_args -liberty $lib"
done
seq_lib=$platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
{
  for lib in "${libs[@]}" "$ram_lib"; do
    echo "read_liberty -lib -ignore_miss_func $lib"
  done
  # Drop the RTL assertions as the flow does. Yosys writes them into the netlist
  # as always blocks, which OpenSTA cannot read.
  echo "read_slang --ignore-assertions --top $module ${files[*]}"
  echo "hierarchy -check -top $module"
  echo "synth -top $module -flatten -booth -noabc -extra-map $flow/platforms/common/lcu_kogge_stone.v"
  echo "dfflibmap -liberty $seq_lib -dont_use *DFFHQx4*"
  echo "abc -script $flow/scripts/abc_speed.script -constr $work/abc.constr -D $period $liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
  echo "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L"
  echo "opt_clean -purge"
  echo "tee -o $work/stat.txt stat $liberty_args"
  echo "write_verilog -noattr $work/netlist.v"
} > "$work/synth.ys"

echo "== synthesising $module from ${#files[@]} file(s)"
if ! yosys -q -l "$work/yosys.log" -s "$work/synth.ys" > /dev/null; then
  echo "FAIL: yosys failed, see $work/yosys.log" >&2
  grep -i "error" "$work/yosys.log" | head -n 20 >&2 || true
  exit 1
fi

cells=$(awk '/cells$/ && $1 ~ /^[0-9]+$/ {count = $1} END {print count}' "$work/stat.txt")
area=$(awk '/Chip area for (top )?module/ {value = $NF} END {print value}' "$work/stat.txt")
if [ -z "$cells" ]; then
  echo "FAIL: could not read the cell count from $work/stat.txt" >&2
  exit 1
fi

# Time the netlist
{
  for lib in "${libs[@]}" "$ram_lib"; do
    echo "read_liberty $lib"
  done
  cat <<STA
read_verilog $work/netlist.v
link_design $module
set clock_ports [get_ports -quiet {clk pclk}]
if {[llength \$clock_ports] == 0} {
  puts "NO_CLOCK_PORT"
  exit 1
}
create_clock -name clk -period $period \$clock_ports
set_clock_uncertainty -setup $uncertainty [all_clocks]
set_load 5 [all_outputs]
puts "REG2REG_BEGIN"
if {[llength [all_registers]] == 0} {
  puts "REG2REG_END"
  puts "REG2REG_SLACK none"
  exit
}
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1 -fields {fanout cap slew}
puts "REG2REG_END"
set paths [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]]
if {[llength \$paths] == 0} {
  puts "REG2REG_SLACK none"
} else {
  puts "REG2REG_SLACK [format %.1f [get_property [lindex \$paths 0] slack]]"
}
exit
STA
} > "$work/sta.tcl"

echo "== timing $module at $period ps with $uncertainty ps uncertainty"
sta_status=0
sta -no_init -no_splash -exit "$work/sta.tcl" > "$work/sta.log" 2>&1 || sta_status=$?
if grep -q NO_CLOCK_PORT "$work/sta.log"; then
  echo "FAIL: $module has no clk or pclk port" >&2
  exit 1
fi
if [ "$sta_status" -ne 0 ]; then
  echo "FAIL: OpenSTA failed, see $work/sta.log" >&2
  grep -v "^Warning 1212" "$work/sta.log" | tail -n 20 >&2
  exit 1
fi
slack=$(awk '/^REG2REG_SLACK/ {print $2}' "$work/sta.log")
if [ -z "$slack" ]; then
  echo "FAIL: no slack line in $work/sta.log" >&2
  exit 1
fi

sed -n '/REG2REG_BEGIN/,/REG2REG_END/p' "$work/sta.log" | sed '1d;$d'
echo "module:  $module"
echo "cells:   $cells"
echo "area:    ${area:-unknown} um^2"
if [ "$slack" = none ]; then
  echo "reg2reg: no register-to-register path"
else
  echo "reg2reg: slack $slack ps at $period ps"
fi
echo "reports: $work"
