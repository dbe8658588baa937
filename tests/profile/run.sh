#!/bin/sh
# Builds and runs the profile engine test. It exits with 1 unless the test
# prints PASS.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/profile}
kit_cells=${KIT_CELLS:-$root/sim/csm_kit_cells.sv}
mkdir -p "$out"
verilator --binary --timing --assert -j 4 \
  --top-module csm_profile_tb -Mdir "$out/obj" \
  "$root/rtl/csm_pkg.sv" "$root/rtl/csm_clock_gate.sv" "$root/rtl/csm_sram_256x256.sv" \
  "$root/rtl/csm_profile_sum.sv" "$root/rtl/csm_profile_average.sv" \
  "$root/rtl/csm_profile.sv" "$root/sim/fakeram7_256x256.sv" "$kit_cells" \
  "$root/tests/profile/csm_profile_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/obj/Vcsm_profile_tb" | tee "$out/run.log"
grep -q '^PASS$' "$out/run.log"
