#!/usr/bin/env bash
# ============================================================================
# check_withdrawn_macro.sh : no reference to the withdrawn SRAM macro
# ============================================================================
set -uo pipefail

withdrawn=fakeram_256x128

if [ $# -eq 0 ]; then
  echo "usage: $0 FILE_OR_FOLDER..." >&2
  exit 2
fi

checked=0
found=0
unreadable=0

for path in "$@"; do
  if [ ! -e "$path" ]; then
    echo "FAIL: $path does not exist"
    unreadable=$((unreadable + 1))
  fi
done

# Cell names of a layout, one a line, through KLayout's reader. A layout
# that it can't read fails.
python=${PYTHON_EXE:-python3}
layout_cells() {
  "$python" -c '
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.each_cell():
    print(cell.name)
' "$1"
}

# Every file under the arguments, by name and by content. Liberty and
# netlists may be gzipped, and GDS holds structure names as plain bytes.
while IFS= read -r -d '' file; do
  checked=$((checked + 1))
  case "$file" in
    *"$withdrawn"*)
      echo "FAIL: $file is named after $withdrawn"
      found=$((found + 1))
      ;;
  esac
  case "$file" in
    *.gz) hits=$(zcat -f -- "$file" | grep -a -c "$withdrawn") ;;
    *)    hits=$(grep -a -c "$withdrawn" -- "$file") ;;
  esac
  if [ "${hits:-0}" -gt 0 ]; then
    echo "FAIL: $file names $withdrawn on $hits line(s)"
    found=$((found + 1))
  fi

  # Layouts by their cells, abstracts by their macros
  case "$file" in
    *.gds | *.gds.gz | *.gds2 | *.gdsii | *.oas)
      if ! cells=$(layout_cells "$file" 2>&1); then
        echo "FAIL: cell names of $file cannot be read: $(echo "$cells" | tail -1)"
        unreadable=$((unreadable + 1))
      elif grep -q "$withdrawn" <<< "$cells"; then
        echo "FAIL: $file holds cell(s) $(echo "$cells" | grep "$withdrawn" | paste -sd ' ')"
        found=$((found + 1))
      fi
      ;;
    *.lef | *.lef.gz)
      macros=$(zcat -f -- "$file" | grep -a -E "^[[:space:]]*MACRO[[:space:]]+[^[:space:]]*$withdrawn")
      if [ -n "$macros" ]; then
        echo "FAIL: $file defines $(echo "$macros" | tr -s ' ' | paste -sd ' ')"
        found=$((found + 1))
      fi
      ;;
  esac
done < <(find "$@" \( -type f -o -type l \) -print0)

if [ "$checked" -eq 0 ]; then
  echo "FAIL: no file found in $*"
  exit 1
fi

if [ "$found" -gt 0 ]; then
  echo "FAIL: $found reference(s) to $withdrawn in $checked file(s)"
fi
if [ "$unreadable" -gt 0 ]; then
  echo "FAIL: $unreadable path(s) missing or unreadable"
fi
if [ "$found" -gt 0 ] || [ "$unreadable" -gt 0 ]; then
  exit 1
fi

echo "PASS: no reference to $withdrawn in $checked file(s)"
