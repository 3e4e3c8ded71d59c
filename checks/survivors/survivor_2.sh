#!/usr/bin/env bash
# ============================================================================
# survivor_2.sh
# Register forward mask of RECORD, equal from reset
# ============================================================================

set -u
check_name=survivor_2
source "$(dirname "$0")/common.sh"

[ -n "${UNIT_EQUIVALENCE:-}" ] || give_up "UNIT_EQUIVALENCE is not set, run the check through make"
[[ "${SURVIVOR_CHANNELS:-}" =~ ^[1-9][0-9]*$ ]] || give_up "SURVIVOR_CHANNELS is not a channel count, run the check through make"
rm -rf "$check_dir"
mkdir -p "$check_dir"

# ----------------------------------------------------------------------------
# Changed copy of ddc_regs
# ----------------------------------------------------------------------------

# The mutant changes only the instance of write_bits that decides whether a
# written word has any writable bit: for RECORD it takes the default mask of
# all ones. The bad twin gives RECORD no writable bit there, so a read right
# behind a RECORD write returns the old value.
forward_line="    assign forward_write = write_commit & (write_word == address_word) & (write_bits(address_word) != 32'd0);"
record_word="(is_channel(address_word) && (address_word[2:0] == CHANNEL_RECORD))"
if [ $bad_twin -eq 0 ]; then
    record_mask="32'hFFFF_FFFF"
else
    record_mask="32'd0"
fi
write_copy "$rtl_dir/ddc_regs.sv" "$check_dir/rtl/ddc_regs.sv" "$forward_line" \
    "    assign forward_write = write_commit & (write_word == address_word) & (($record_word ? $record_mask : write_bits(address_word)) != 32'd0);"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# ddc_regs at the level's channel count and the units it instantiates. The
# clock gate cell comes from the libraries.
units="ddc_bypass_mux.sv ddc_reset_sync.sv ddc_sync.sv ddc_clock_gate.sv"
: > "$check_dir/golden.f"
: > "$check_dir/candidate.f"
echo "$rtl_dir/ddc_regs.sv" >> "$check_dir/golden.f"
echo "$check_dir/rtl/ddc_regs.sv" >> "$check_dir/candidate.f"
for unit in $units; do
    echo "$rtl_dir/$unit" >> "$check_dir/golden.f"
    echo "$rtl_dir/$unit" >> "$check_dir/candidate.f"
done

"$UNIT_EQUIVALENCE" "$check_dir/equivalence" ddc_regs CHANNELS=$SURVIVOR_CHANNELS hclk 4000 hresetn scan_en,scan_mode \
    "$check_dir/golden.f" "$check_dir/candidate.f"
result=$?
[ $result -le 2 ] || result=$UNDECIDED
report $result
