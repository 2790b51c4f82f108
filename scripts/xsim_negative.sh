#!/usr/bin/env bash
# The reset check must catch a control register without its reset. We remove the
# reset of host_ready from a copy of the RTL and expect the check to report it.
set -euo pipefail

out=build/checks/xsim_negative
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

target="$out/rtl/sae_feeder.sv"
sed -i "/host_ready <= 1'b0;/d" "$target"
if cmp -s rtl/sae_feeder.sv "$target"; then
  echo "XSIM NEGATIVE FAIL: the reset line was not found, so nothing was removed"
  exit 1
fi
diff rtl/sae_feeder.sv "$target" || true

if scripts/xsim.sh "$out" "$out"; then
  echo "XSIM NEGATIVE FAIL: the check passed a design without the reset"
  exit 1
fi
if ! grep -q "^XSIM unknown host_ready" "$out/xsim.log"; then
  echo "XSIM NEGATIVE FAIL: the check failed, but not on host_ready"
  exit 1
fi
echo "XSIM NEGATIVE PASS: the missing reset was reported"
