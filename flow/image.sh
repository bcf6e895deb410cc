#!/usr/bin/env bash
# Layout picture of a stage database, rendered by OpenROAD and reduced to a
# small palette PNG for the run records.
set -euo pipefail
database=$1
picture=$2
full=$(mktemp /tmp/layout_XXXXXX.png)
IMAGE_DB=$database IMAGE_PNG=$full QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > /dev/null
magick "$full" -resize 800x -colors 32 "$picture"
rm -f "$full"
