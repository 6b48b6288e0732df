#!/bin/sh
# ----------------------------------------------------------------------------
# lane_equiv.sh : eqcheck of the fixed lane against release 1.5's
# ----------------------------------------------------------------------------
# usage: tools/lane_equiv.sh WORK SHIFT_LIMIT THREADS OLD_DIR RTL_FILES.. WRAPPER
# OLD_DIR holds release 1.5's copy of each RTL file, under the same name.
set -e
# eqcheck refuses paths through a symbolic link, and build/ is one.
work=$(readlink -f "$1")
repo=$(pwd)
limit=$2
threads=$3
old_dir=$4
shift 4
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"

# Libraries, unpacked, regular Vt at the slow corner
lib_words=""
lib_list=""
for file in $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_*.lib.gz $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz \
            $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_*.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_*.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; do
  name=$(basename "$file" .gz)
  case $file in
    *.gz) gzip -dc "$file" > "$work/in/$name" ;;
    *)    cp "$file" "$work/in/$name" ;;
  esac
  lib_words="$lib_words --lib $work/in/$name"
  lib_list="$lib_list${lib_list:+, }'in/$name'"
done

# Release 1.5's files in place of the fixed ones, the wrapper kept
old_files=""
for file in "$@"; do
  if [ -f "$old_dir/$(basename "$file")" ]; then
    old_files="$old_files $old_dir/$(basename "$file")"
  else
    old_files="$old_files $file"
  fi
done

# References of both lanes, and the fixed lane's netlist with its stages
gatesyn ref --top lane_bounded -G SHIFT_LIMIT=$limit $lib_words \
  --findings "$work/in/old.found" -o "$work/in/old.v" $old_files
gatesyn ref --top lane_bounded -G SHIFT_LIMIT=$limit $lib_words \
  --findings "$work/in/fixed.found" -o "$work/in/fixed.v" "$@"
gatesyn --top lane_bounded -G SHIFT_LIMIT=$limit $lib_words --period 1000 --same-polarity \
  --registers keep --threads "$threads" --stages "$work/in/stages" -o "$work/in/net.v" "$@" \
  > "$work/synth.log" 2>&1

cd "$work"
for golden in old fixed; do
  sed -e "s|@GOLDEN@|$golden|g" -e "s|@LIBS@|$lib_list|" -e "s|@THREADS@|$threads|" \
    "$repo/tools/lane_eqcheck.yaml" > "job_$golden.yaml"
done

# Release 1.5's lane against the netlist, then the netlist against the
# fixed lane, so that the claim does not rest on synthesis
status=0
eqcheck --config job_old.yaml > eqcheck_old.out 2>&1 || status=$?
grep 'Verdict' eqcheck_old.out
[ $status -eq 0 ] || exit $status
eqcheck --config job_fixed.yaml > eqcheck_fixed.out 2>&1 || status=$?
grep 'Verdict' eqcheck_fixed.out
exit $status
