#!/bin/sh
# ----------------------------------------------------------------------------
# equiv.sh : eqcheck of a layout netlist against the RTL
# ----------------------------------------------------------------------------
# usage: tools/equiv.sh NETLIST STAGES WORK THREADS RTL_FILES..
set -e
netlist=$1
stages=$2
# eqcheck refuses paths through a symbolic link, and build/ is one.
work=$(readlink -f "$3")
threads=$4
shift 4
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"

# Libraries, unpacked, at the slow corner
libs=""
for vt in LVT SLVT; do
  for file in $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*; do
    name=$(basename "$file" .gz)
    case $file in
      *.gz) gzip -dc "$file" > "$work/in/$name" ;;
      *)    cp "$file" "$work/in/$name" ;;
    esac
    libs="$libs $name"
  done
done
for name in asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib fakeram_256x128.lib fakeram7_256x34.lib fakeram7_128x64.lib; do
  cp "$lib_dir/$name" "$work/in/$name"
  libs="$libs $name"
done
lib_words=""
lib_list=""
for name in $libs; do
  lib_words="$lib_words --lib $work/in/$name"
  lib_list="$lib_list${lib_list:+, }'in/$name'"
done

# Reference without the scan outputs, which the chains rewire
gatesyn ref --top kanjira_doa $lib_words --all-boxes --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@"

# The layout netlist with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head)
body = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON

cp -r "$stages" "$work/in/stages"
sed -e "s|@LIBS@|$lib_list|" -e "s|@THREADS@|$threads|" tools/eqcheck.yaml > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
