#!/usr/bin/env bash
# ============================================================================
# survivor_92.sh
# Reset value of the clk_core idle count, four channels
# ============================================================================

# The change of ddc_engine's survivor 93. ddc_channel has no channel count,
# so that proof covers it as it stands.
set -u
check_name=survivor_92
source "$(dirname "$0")/survivor_93.sh"
