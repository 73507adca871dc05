#!/bin/bash
# Final layout against a release's

def=$1
gds=$2
reference=${LAYOUT_REFERENCE:-runs/layout_1_1.sha256}
python=${PYTHON:-python3}

# Read the release's checksums
for file in "$reference" "$def" "$gds"; do
    if [ ! -f "$file" ]; then
        echo "layout_compare: FAIL, no file $file"
        exit 1
    fi
done
def_expected=$(awk '$1 == "def" { print $2 }' "$reference")
gds_expected=$(awk '$1 == "gds" { print $2 }' "$reference")
if [ ${#def_expected} -ne 64 ] || [ ${#gds_expected} -ne 64 ]; then
    echo "layout_compare: FAIL, $reference holds no def and gds checksum"
    exit 1
fi

# Compare the DEF byte for byte and the GDS without its dates
def_actual=$(sha256sum "$def" | cut -d' ' -f1)
gds_line=$($python scripts/gds_digest.py "$gds")
gds_actual=${gds_line%% *}
failed=0
echo "layout_compare: DEF $def_actual $def"
echo "layout_compare: GDS $gds_line"
if [ "$def_actual" != "$def_expected" ]; then
    echo "layout_compare: FAIL, the DEF differs from $def_expected in $reference"
    failed=1
fi
if [ ${#gds_actual} -ne 64 ] || [ "$gds_actual" != "$gds_expected" ]; then
    echo "layout_compare: FAIL, the GDS differs from $gds_expected in $reference"
    failed=1
fi
if [ $failed -ne 0 ]; then
    exit 1
fi
echo "layout_compare: PASS, the DEF and the GDS without dates equal those of $reference"
