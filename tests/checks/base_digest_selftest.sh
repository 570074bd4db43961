#!/bin/bash
# the digest check passes on the build's own layout, and fails on one moved cell and on one removed shape
set -u
results=${FLOW_BUILD:-build/flow}/results/demod_chip
work=build/checks/base_digest_selftest
python=${PYTHON_EXE:-python3}
mkdir -p $work
for file in $results/final.def $results/final.gds; do
  if [ ! -f $file ]; then
    echo "FAIL base-digest selftest: $file is missing"
    exit 1
  fi
done

$python scripts/base_digest.py $results/final.def $results/final.gds --write $work/digests.txt || exit 1
if ! $python scripts/base_digest.py $results/final.def $results/final.gds --check $work/digests.txt; then
  echo "FAIL base-digest selftest: the layout differs from its own digests"
  exit 1
fi

# one component moved by a site
awk '/^COMPONENTS/ {inside = 1} inside && !done && /PLACED \( [0-9]+ / {
  match($0, /PLACED \( [0-9]+ /); x = substr($0, RSTART + 9, RLENGTH - 10); sub("PLACED \\( " x " ", "PLACED ( " x + 480 " "); done = 1 }
  {print}' $results/final.def > $work/moved.def
if $python scripts/base_digest.py $work/moved.def $results/final.gds --check $work/digests.txt; then
  echo "FAIL base-digest selftest: a moved cell passed"
  exit 1
fi

# one Metal5 shape removed from the top cell
$python - $results/final.gds $work/removed.gds <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
shapes = top.shapes(layout.layer(67, 0))
for shape in shapes.each():
    shapes.erase(shape)
    break
else:
    sys.exit("no Metal5 shape in the top cell")
layout.write(sys.argv[2])
PYTHON
[ $? -eq 0 ] || exit 1
if $python scripts/base_digest.py $results/final.def $work/removed.gds --check $work/digests.txt; then
  echo "FAIL base-digest selftest: a removed Metal5 shape passed"
  exit 1
fi
echo "PASS base-digest selftest"
