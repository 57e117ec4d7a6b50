#!/bin/bash
# ----------------------------------------------------------------------
# handoff_faults.sh  Deliberate faults in the slice's hand-off SDC
# ----------------------------------------------------------------------

# tests/cases/handoff_faults.sh HANDOFF COPY
# The functional SDC sources the sign-off helper, which reads and times
# as before on this machine alone. The shift SDC loses the budgets of
# mac_rx_tlast and mac_rx_tready.
set -e
source_folder=$1
copy=$2

rm -rf "$copy"
mkdir -p "$copy/pe_slice"
ln -s "$(realpath "$source_folder/pe_slice/6_final.v")" "$(realpath "$source_folder/pe_slice/6_final.spef")" \
  "$copy/pe_slice/"

{ echo "source /opt/signoff/sdc.tcl"; cat "$source_folder/pe_slice/pe_slice.func.sdc"; } \
  > "$copy/pe_slice/pe_slice.func.sdc"

grep -v -e 'get_ports {mac_rx_tlast}' -e 'get_ports {mac_rx_tready}' \
  "$source_folder/pe_slice/pe_slice.shift.sdc" > "$copy/pe_slice/pe_slice.shift.sdc"
if cmp -s "$source_folder/pe_slice/pe_slice.shift.sdc" "$copy/pe_slice/pe_slice.shift.sdc"; then
  echo "handoff_faults: no budget of mac_rx_tlast or mac_rx_tready in the shift SDC" >&2
  exit 1
fi
