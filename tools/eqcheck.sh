#!/usr/bin/env bash
set -euo pipefail
level=$1
variant=${2:-}
root=$(realpath "$ROOT")
build=$(realpath "$BUILD")
platform=$(realpath "$FLOW_HOME")/platforms/asap7

# LAST LAYOUT DATABASE
# The stages are followed up from the netlist while each is newer than the
# one before, so a database left from an earlier run is never taken.
database=""
previous=$build/$level/synth.v
for stage in 1_floorplan 2_power 3_scan 4_stitch 5_place 6_cts 7_repair 8_route 8_stray 9_eco; do
  candidate=$build/$level/$stage.odb
  if [ ! -f "$candidate" ]; then
    continue
  fi
  if [ ! -f "$previous" ] || [ "$previous" -nt "$candidate" ]; then
    break
  fi
  database=$candidate
  previous=$candidate
done
if [ -z "$database" ]; then
  echo "eqcheck $level: no layout database newer than $build/$level/synth.v"
  exit 1
fi
if [ ! -d "$build/$level/stages" ]; then
  echo "eqcheck $level: no synthesis stages in $build/$level/stages"
  exit 1
fi

# The checker refuses symbolic links and inputs in its own folder, so it runs
# in the resolved build folder with every input one folder below.
work=$(realpath -m "${EQ_WORK:-$build/eqcheck}")/$level${variant:+_$variant}
rm -rf "$work"
mkdir -p "$work/inputs"
echo "eqcheck $level: $database"

# NETLIST
# Scan outputs leave both sides, since the RTL ties them low and the layout
# drives them from the stitched chains.
NETLIST_DB=$database NETLIST_OUT=$work/inputs/layout_full.v \
  ${LAYPNR:-laypnr} -exit "$root/scripts/write_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 1; }
tclsh "$root/scripts/drop_ports.tcl" "$work/inputs/layout_full.v" "$work/inputs/layout.v" scan_out
rm "$work/inputs/layout_full.v"
if [ "$variant" = broken ]; then
  tclsh "$root/scripts/break_gate.tcl" "$work/inputs/layout.v" "$work/inputs/layout.v"
fi

# REFERENCE
case $level in
  ntb_port)
    macros="fakeregfile_128x64 fakeram_256x128"
    clocks="'clk'"
    control_rule=""
    boxes=()
    # The queues read the posted enqueue count by a 4-bit domain with fewer
    # than 16 domains, which the reference gives as x (SV-276). The x may take
    # any value here, or the search finds no relation and ends with exit 2.
    golden_x=dont_care
    ;;
  ntb_top)
    macros="fakeram_256x64 fakeram7_256x32"
    clocks="'clk', 'aclk'"
    control_rule="control_rule: off"
    boxes=(--blackbox ntb_port)
    golden_x=free
    ;;
  *)
    echo "eqcheck: unknown level $level"
    exit 1
    ;;
esac
libraries=$(grep -v '^\s*$' "$build/tech/liberty_SS.txt")
for macro in $macros; do
  libraries="$libraries
$platform/lib/NLDM/$macro.lib"
done
library_options=()
liberty=""
for library in $libraries; do
  library_options+=(--lib "$library")
  liberty="$liberty${liberty:+, }'$library'"
done
sources=$(grep -o '"rtl/[^"]*"' "$root/designs/$level.json" | tr -d '"')
(cd "$root" && ${GATESYN:-gatesyn} ref --top "$level" "${library_options[@]}" "${boxes[@]}" \
  --remove-port scan_out --ignore-assertions --findings "$work/findings.txt" \
  -o "$work/inputs/reference.v" $sources) > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }
cp -r "$build/$level/stages" "$work/inputs/stages"

# JOB
sed -e "s|@TOP@|$level|" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@GOLDEN_X@|${EQ_GOLDEN_X:-$golden_x}|" \
    -e "s|@THREADS@|${THREADS:-4}|" -e "s|@BUDGET@|${EQ_BUDGET:-1500}|" \
    "$root/tools/eqcheck.job" > "$work/job.yaml"

# PROOF
status=0
(cd "$work" && ${EQCHECK:-eqcheck} --config job.yaml) > "$work/run.log" 2>&1 || status=$?
grep -h "Verdict" "$work/run.log" | sed 's/^.*\] //' || true
echo "eqcheck $level${variant:+ ($variant)}: exit $status"
exit $status
