#!/bin/sh
# coder (or UNIT=ebc_recorder) alone at the slow corner, without wires; arguments are threshold flavours, RVT by default
set -e
cd "$(dirname "$0")/../.."
flavours=${*:-RVT}
tag=$(echo $flavours | tr ' ' '_')
unit=${UNIT:-ebc_mq_coder}
build=${BUILD:-build/unit/time_coder}/$unit/$tag
mkdir -p "$build"
build=$(cd "$build" && pwd -P)
library=$FLOW_HOME/platforms/asap7/lib/NLDM

libraries=""
for flavour in $flavours; do
  for group in SIMPLE INVBUF AO OA; do
    file=$(ls "$library"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz)
    target="$build/$(basename "$file" .gz)"
    [ -f "$target" ] || gunzip -c "$file" > "$target"
    libraries="$libraries $target"
  done
done
gates=$libraries
for flavour in $flavours; do
  cp "$library"/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib "$build/"
  libraries="$libraries $build/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib"
done
first=$(echo $flavours | cut -d' ' -f1)
registers=$build/asap7sc7p5t_SEQ_${first}_SS_nldm_220123.lib
case $first in
  RVT) suffix=R ;;
  LVT) suffix=L ;;
  SLVT) suffix=SL ;;
esac

# ABC gets the gate libraries only, since it crashes on the register library
liberty_options=""
for file in $gates; do
  liberty_options="$liberty_options -liberty $file"
done

cat > "$build/abc.constr" <<END
set_driving_cell BUFx2_ASAP7_75t_$suffix
set_load 3.898
END

# delay mapping with sizing, aimed below the period since the mapper sees no register, wire or uncertainty
# delay; the default script of this Yosys build crashes ABC on these libraries
target=${TARGET:-700}
cat > "$build/speed.abc" <<END
strash
&get -n
&st
&syn2
&if -g
&st
&synch2
&put
dch -f
map -D $target
topo
buffer -c
upsize -c -D $target
dnsize -c -D $target
stime -p
END

if [ "$unit" = ebc_mq_coder ]; then
  sources="rtl/lane/ebc_mq_coder.v rtl/lane/ebc_mq_interval.v rtl/lane/ebc_mq_outcome.v rtl/lane/ebc_mq_state_rom.v"
  sources="$sources rtl/lane/ebc_mq_queue.v rtl/lane/ebc_mq_byte_out.v"
  groups="interval interval* contexts context_* written written* code u_byte_out.code* count u_byte_out.count*"
else
  sources=rtl/lane/$unit.v
  groups=""
fi

cat > "$build/synth.ys" <<END
read_verilog $sources
synth -top $unit -flatten -noabc -extra-map +/choices/kogge-stone.v
dfflibmap -liberty $registers
abc -script $build/speed.abc -constr $build/abc.constr $liberty_options -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
opt_clean
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$suffix H -locell TIELOx1_ASAP7_75t_$suffix L
setundef -zero
stat $liberty_options -liberty $registers
write_verilog -noattr $build/$unit.v
END
TMPDIR=/tmp yosys -q -l "$build/synth.log" "$build/synth.ys" > /dev/null

cat > "$build/timing.tcl" <<END
foreach file {$libraries} {
  read_liberty \$file
}
read_verilog $build/$unit.v
link_design $unit
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_input_delay 250 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay 250 -clock core_clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_$suffix [delete_from_list [all_inputs] [get_ports core_clk]]
set_load 4 [all_outputs]
puts "register to register"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 12 -unique_paths_to_endpoint -format end -digits 1
# registers are found by the nets on their outputs, since synthesis numbers them
proc register_inputs {pattern} {
  set pins {}
  foreach net [get_nets \$pattern] {
    foreach pin [get_pins -of_objects \$net -filter "direction == output"] {
      set cell [get_cells -of_objects \$pin]
      if {[string match DFF* [get_property \$cell ref_name]]} {
        lappend pins [get_pins -of_objects \$cell -filter "direction == input && name != CLK"]
      }
    }
  }
  return \$pins
}
foreach {name pattern} {$groups} {
  puts "to \$name"
  report_checks -path_delay max -to [register_inputs \$pattern] -format full -digits 1
}
puts "all paths"
report_wns -digits 1
report_tns -digits 1
END
sta -no_splash -exit "$build/timing.tcl" > "$build/timing.rpt" 2>&1
grep "cells$\|Chip area" "$build/synth.log" | tail -n 2
grep "^to \|slack (" "$build/timing.rpt" | paste -s -d ' ' | sed 's/ *slack ([A-Z]*)/\n/g; s/  */ /g'
grep "^wns\|^tns" "$build/timing.rpt"
echo "report: $build/timing.rpt"
