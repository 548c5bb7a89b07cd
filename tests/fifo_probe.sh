#!/bin/bash
# Measures the step FIFO of every lane in top-level testbench runs: the most entries it held, the cycles in which the
# modeler was held for room and the fewest entries it held in such a cycle. It builds a copy of the RTL in
# build/fifo_probe with a probe added to ebc_step_fifo and ebc_modeler (the design's own files are not touched), and
# runs the workload and the case holds (a listed miss, whose testbench verdict is printed but not judged here).
# It judges nothing else and exits 1 when the copy does not build or a run prints no probe lines.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/fifo_probe"
rm -rf "$work"
mkdir -p "$work/src/rtl"
cp -r "$root/rtl/common" "$root/rtl/lane" "$root/rtl/top" "$work/src/rtl/"

python3 - "$work/src/rtl/lane" <<'EOF' || exit 1
import sys

lane = sys.argv[1]


def patch(name, old, new):
    path = f"{lane}/{name}"
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"probe: {name} does not hold its anchor once")
    open(path, "w").write(text.replace(old, new))


patch("ebc_step_fifo.v", "endmodule",
      "  integer probe_max = 0;\n"
      "  always @(posedge core_clk) if (core_rst_n && count > probe_max) probe_max = count;\n"
      "  final $display(\"PROBE %m most entries %0d\", probe_max);\n"
      "endmodule")
patch("ebc_modeler.v", "  wire       hold = bubble | !room;\n",
      "  wire       hold = bubble | !room;\n"
      "  integer probe_held = 0;\n"
      "  integer probe_fewest = -1;\n"
      "  always @(posedge core_clk) if (core_rst_n && !room) begin\n"
      "    probe_held = probe_held + 1;\n"
      "    if (probe_fewest < 0 || fifo_count < probe_fewest) probe_fewest = fifo_count;\n"
      "  end\n"
      "  final $display(\"PROBE %m held for room %0d cycles, fewest entries then %0d\", probe_held, probe_fewest);\n")
EOF

cd "$root"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module ebc_tb -Mdir "$work/obj" \
  "$work"/src/rtl/common/*.v "$work"/src/rtl/lane/*.v "$work"/src/rtl/top/*.v sim/macros/*.v tb/ebc_tb.sv \
  > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; exit 1; }

status=0
for run in "+test=workload" "+test=zeros +case=holds"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  "$work/obj/Vebc_tb" $run +period_ns=1.25 > "$work/$name.log" 2>&1
  echo "== $run: $(grep -E '^BENCH (PASS|FAIL)$' "$work/$name.log" | tail -n 1)"
  if ! grep -q '^PROBE' "$work/$name.log"; then
    echo "no probe lines in $work/$name.log"
    status=1
  fi
  grep '^PROBE' "$work/$name.log" | sed 's/ebc_tb\.dut\.gen_lane\[\([0-9]\)\]\.u_lane\./lane \1 /' | grep -v -e 'most entries 0$' -e 'room 0 cycles'
done
exit $status
