#!/usr/bin/env bash
# Synthesized netlist against a released digest

set -uo pipefail

if [ $# -ne 2 ]; then
  echo "netlist_digest: cannot run: usage netlist_digest.sh NETLIST SHA256"
  exit 2
fi
netlist=$1
expected=$2
if [ ! -s "$netlist" ]; then
  echo "netlist_digest: cannot run: no netlist at $netlist"
  exit 2
fi

# Leave out the source-location attributes, which name the build folder
echo "netlist_digest: reading $netlist"
digest=$(grep -v '^ *(\* src = ' "$netlist" | sha256sum | cut -d' ' -f1)
if [ ${#digest} -ne 64 ]; then
  echo "netlist_digest: cannot run: no digest of $netlist"
  exit 2
fi
echo "netlist_digest: digest $digest"
if [ "$digest" != "$expected" ]; then
  echo "netlist_digest: FAIL: the digest is not the released $expected"
  exit 1
fi
echo "netlist_digest: PASS: equal to the released netlist"
