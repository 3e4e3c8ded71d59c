#!/usr/bin/env bash
# ============================================================================
# survivor_93.sh
# Reset value of the clk_core idle count, four channels
# ============================================================================

# The change of ddc_engine's survivor 94. ddc_channel has no channel count,
# so that proof covers it as it stands.
set -u
check_name=survivor_93
source "$(dirname "$0")/survivor_94.sh"
