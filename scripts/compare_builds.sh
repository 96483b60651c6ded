#!/bin/sh
# usage: compare_builds.sh FIRST SECOND
# Each stage output that SECOND holds (databases, netlists, guides, abstracts, timing views) must
# be byte for byte the file of the same name in FIRST. GDS and SPEF files are left out, because
# they carry the date of writing.
first=$1
second=$2
if [ ! -d "$first" ] || [ ! -d "$second" ]; then
    echo "FAIL compare_builds: $first or $second is not a folder"
    exit 1
fi

files=$(cd "$second" && find lstm_tile lstm_engine -maxdepth 2 -type f \
    \( -name '*.odb' -o -name '*.v' -o -name '*.guide' -o -name '*.lef' -o -name '*.lib' \) 2>/dev/null | sort)
if [ -z "$files" ]; then
    echo "FAIL compare_builds: no stage outputs in $second"
    exit 1
fi

same=0
differ=0
for file in $files; do
    if [ ! -f "$first/$file" ]; then
        echo "missing  $file"
        differ=$((differ + 1))
    elif cmp -s "$first/$file" "$second/$file"; then
        echo "same     $file"
        same=$((same + 1))
    else
        echo "differ   $file"
        differ=$((differ + 1))
    fi
done

if [ $differ -ne 0 ]; then
    echo "FAIL compare_builds: $differ of $((same + differ)) stage outputs differ or are missing"
    exit 1
fi
echo "PASS compare_builds: $same stage outputs byte for byte the same"
