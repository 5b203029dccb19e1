#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# count_cells.sh  Whole-chip cell count for a given lane count
# ----------------------------------------------------------------------------
set -euo pipefail

# Flat by default; --units keeps the flow's modules and counts each unit
mode=flat
if [[ ${1:-} == --units ]]; then
  mode=units
  shift
fi

lanes=${1:?usage: count_cells.sh [--units] LANES [OUT]}
root=$(cd "$(dirname "$0")/.." && pwd)
out=${2:-$root/build/count/${mode}_lanes$lanes}
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
slow=$libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"

# The chip top fixes LANES, so a copy carries the count's value
sed "s/\.LANES             ([0-9])/.LANES             ($lanes)/" "$root/rtl/lualaba_chip.sv" > "$out/lualaba_chip.sv"
files=$(python3 -c "import json,sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files'] if not f.endswith('lualaba_chip.sv')))" "$root")

# Module types that the flow's synthesis keeps at SYNTH_MINIMUM_KEEP_SIZE
# 1000. The list must be changed with the flow's when a unit crosses that
# size. read_slang names the module of every instance TYPE$path, so each
# type is matched by its prefix, and one that matches nothing stops the run.
kept_types="carrier_nco code_nco code_window context_io correlator lane lane_ctrl
            discriminator disc_multiplier disc_power disc_queue loop_filter
            code_store reg_file mbist lualaba_core
            sram_2p_512x32 sram_1p_512x64 sram_1p_256x64"

# Hierarchy setup by mode
if [[ $mode == flat ]]; then
  read_options=""
  keep_commands=""
else
  read_options="--keep-hierarchy"
  keep_commands=""
  for type in $kept_types; do
    keep_commands+="select -assert-min 1 $type\$*"$'\n'
    keep_commands+="setattr -mod -set keep_hierarchy 1 $type\$*"$'\n'
  done
fi

cat > "$out/count.ys" <<YOSYS
read_liberty -lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $libs/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_slang $read_options --top lualaba_chip $files $out/lualaba_chip.sv
hierarchy -top lualaba_chip
$keep_commands
synth -top lualaba_chip -flatten
dfflibmap -liberty $slow
abc -liberty $slow
opt_clean
stat -liberty $slow
tee -q -o $out/stat.json stat -json -liberty $slow
YOSYS

TMPDIR=/tmp yosys -q -s "$out/count.ys" -l "$out/count.log" > /dev/null || { tail -2 "$out/count.log"; exit 1; }
grep -E "^ +[0-9]+ +[0-9.E+]+ +cells|Chip area" "$out/count.log" | tail -2
if [[ $mode == flat ]]; then
  exit 0
fi

# ============================================================================
# Counts by unit and by cell type
# ============================================================================

# Each instance of a kept type is summed into its type. The $scopeinfo
# cells that flatten leaves for each dissolved module have no layout and
# are left out.
python3 - "$out/stat.json" <<'PYTHON' | tee "$out/units.txt"
import json
import re
import sys
from collections import Counter

stat = json.load(open(sys.argv[1]))
modules = stat["modules"]
hierarchy = set(modules)

units = Counter()
instances = Counter()
types = Counter()
scopes = 0
for name, module in modules.items():
    unit = name.lstrip("\\").split("$")[0]
    instances[unit] += 1
    for cell, count in module["num_cells_by_type"].items():
        if cell == "$scopeinfo":
            scopes += count
        elif cell not in hierarchy and "\\" + cell not in hierarchy:
            units[unit] += count
            types[cell] += count

GROUPS = [
    ("flops",          r"s?df"),
    ("latches",        r"dl[hl]"),
    ("clock gates",    r"s?lgcp"),
    ("nand and nor",   r"(nand|nor)\d"),
    ("AND and OR",     r"(and|or)\d"),
    ("AOI and OAI",    r"[ao]\d"),
    ("XOR and XNOR",   r"xn?or"),
    ("multiplexers",   r"mux"),
    ("inverters",      r"inv"),
    ("buffers",        r"buf"),
    ("ties",           r"tie"),
    ("pads",           r"IOPad"),
]
groups = Counter()
for cell, count in types.items():
    short = cell.removeprefix("sg13g2_")
    if cell.startswith("RM_IHPSG13_"):
        group = "SRAM macros"
    else:
        group = next((label for label, pattern in GROUPS if re.match(pattern, short)), "other: " + cell)
    groups[group] += count

print(f"{'unit':<24} {'instances':>9} {'cells':>8}")
for unit in sorted(units):
    print(f"{unit:<24} {instances[unit]:>9} {units[unit]:>8,}")
print(f"{'total':<24} {'':>9} {sum(units.values()):>8,}")
print(f"{'$scopeinfo, left out':<24} {'':>9} {scopes:>8,}")
print()
print(f"{'cell type':<24} {'cells':>8}")
for group, count in sorted(groups.items(), key=lambda item: -item[1]):
    print(f"{group:<24} {count:>8,}")
PYTHON
