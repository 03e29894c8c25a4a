#!/bin/sh
# ----------------------------------------------------------------------------
# write_views.sh : hand-off views of the routed block
# ----------------------------------------------------------------------------
# Usage: write_views.sh BUILD_DIR VIEWS_DIR
set -e
build=$1
views=$2
threads=${THREADS:-4}
view_files="ammolite_dte.gds ammolite_dte.lef ammolite_dte_ss.lib ammolite_dte_ff.lib ammolite_dte.v
            ammolite_dte_ss.spef ammolite_dte_ff.spef ammolite_dte_func.sdc ammolite_dte_shift.sdc"

mkdir -p "$views"
for file in 6_final.gds 6_final.v 6_final.spef 6_final.odb; do
  test -s "$build/$file" || { echo "write_views: $build/$file is missing"; exit 1; }
done

# The views of an earlier run are removed first, so that none of them can
# pass the final check in place of a view that this run failed to write.
for file in $view_files; do
  rm -f "$views/$file" || { echo "write_views: $views/$file cannot be removed"; exit 1; }
done

cp "$build/6_final.gds" "$views/ammolite_dte.gds"
cp "$build/6_final.v" "$views/ammolite_dte.v"

# Both corners share the platform's single set of extraction rules.
cp "$build/6_final.spef" "$views/ammolite_dte_ss.spef"
cp "$build/6_final.spef" "$views/ammolite_dte_ff.spef"

# The constraints and the abstract come from sessions that read the SDC
# whole; the timing models from sessions of one corner each that leave the
# ports' driving cells out (flow/views.tcl).
for run in "ss func constraints" "ss shift constraints" "ss func model" "ff func model"; do
  set -- $run
  log="$views/views_$1_$2_$3.log"
  BUILD_DIR=$build VIEWS_DIR=$views VIEW_CORNER=$1 VIEW_MODE=$2 VIEW_PART=$3 \
    openroad -no_init -exit -threads "$threads" flow/views.tcl > "$log" 2>&1 || {
    tail -20 "$log"; echo "write_views: $1 $2 $3 failed"; exit 1; }
done

missing=0
for file in $view_files; do
  if [ ! -f "$views/$file" ] || [ ! -s "$views/$file" ]; then
    echo "write_views: $file was not written"
    missing=$((missing + 1))
  fi
done
if [ $missing -gt 0 ]; then
  echo "write_views: $missing views missing"
  exit 1
fi
ls -l "$views"
