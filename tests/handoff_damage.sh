#!/bin/bash
set -u -o pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 VIEWS, the folder of the lane's hand-off views" >&2
  exit 2
fi
views=$1
kit=${HANDOFF_KIT:-$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt}
python=${PYTHON_EXE:-python3}
out=build/handoff/damaged
rm -rf $out
mkdir -p $out/renamed $out/unlabelled $out/model

caught=0
missed=0
expect_failure() {
  local name=$1
  shift
  "$@" > $out/$name.log 2>&1
  local status=$?
  grep -E '^(FAIL|LABELS|PORTS|MODEL|.* (FAIL|note  largest)) ' $out/$name.log | head -8 | sed "s/^/$name  /"
  if [ $status -ne 0 ]; then
    caught=$((caught + 1))
  else
    echo "$name  the check passed on a damaged view"
    missed=$((missed + 1))
  fi
}

# a renamed pin in the LEF
sed -e 's/^  PIN lane_align$/  PIN lane_align_renamed/' -e 's/^  END lane_align$/  END lane_align_renamed/' \
  $views/ilkn_lane.lef > $out/renamed/ilkn_lane.lef
expect_failure renamed_pin $python checks/handoff_ports.py ilkn_lane $views/ilkn_lane.v $out/renamed/ilkn_lane.lef

# the label of pma_data[7] removed from the GDS
$python - $views/ilkn_lane.gds $out/unlabelled/ilkn_lane.gds <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("ilkn_lane")
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each(db.Shapes.STexts)):
        if shape.text.string == "pma_data[7]":
            top.shapes(index).erase(shape)
layout.write(sys.argv[2])
PYTHON
expect_failure removed_label $python checks/handoff_labels.py ilkn_lane $views/ilkn_lane.lef \
  $out/unlabelled/ilkn_lane.gds $kit

# the SS clock-to-output arc of sts_phase_error 40 ps slower on a rising output
for file in ilkn_lane.v ilkn_lane_slow.spef ilkn_lane_fast.spef ilkn_lane_fast.lib; do
  ln -s $(realpath $views/$file) $out/model/$file
done
$python - $views/ilkn_lane_slow.lib $out/model/ilkn_lane_slow.lib <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("sts_phase_error")')
head = text.index("cell_rise(", start)
values = text.index("values(", head)
end = text.index(")", values)
slower = ",".join(f"{float(value) + 40:.5f}" for value in re.findall(r"[-\d.]+", text[values + 7:end]))
open(sys.argv[2], "w").write(text[:values] + f'values("{slower}"' + text[end:])
PYTHON
expect_failure changed_arc bash checks/handoff_model.sh ilkn_lane $out/model $out/model_check

echo "damaged views caught: $caught passed, $missed failed"
[ $missed -eq 0 ]
