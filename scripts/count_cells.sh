#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# count_cells.sh  Whole-chip cell count for a given lane count
# ----------------------------------------------------------------------------
set -euo pipefail

lanes=${1:?usage: count_cells.sh LANES [OUT]}
root=$(cd "$(dirname "$0")/.." && pwd)
out=${2:-$root/build/count/lanes$lanes}
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
slow=$libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"

# The chip top fixes LANES, so a copy carries the count's value
sed "s/\.LANES             ([0-9])/.LANES             ($lanes)/" "$root/rtl/lualaba_chip.sv" > "$out/lualaba_chip.sv"
files=$(python3 -c "import json,sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files'] if not f.endswith('lualaba_chip.sv')))" "$root")

cat > "$out/count.ys" <<YOSYS
read_liberty -lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $libs/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_slang --top lualaba_chip $files $out/lualaba_chip.sv
hierarchy -top lualaba_chip
synth -top lualaba_chip -flatten
dfflibmap -liberty $slow
abc -liberty $slow
opt_clean
stat -liberty $slow
YOSYS

TMPDIR=/tmp yosys -q -s "$out/count.ys" -l "$out/count.log" > /dev/null
grep -E "^ +[0-9]+ +[0-9.E+]+ +cells|Chip area" "$out/count.log" | tail -2
