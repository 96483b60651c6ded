#!/bin/sh
# usage: compare_builds.sh FIRST SECOND
# Each stage output that SECOND holds (databases, netlists, guides, abstracts, timing views) must
# be byte for byte the file of the same name in FIRST. GDS and SPEF files are left out, because
# they carry the date of writing, and netlists are compared without their source attributes,
# which name the checkout's path.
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

same_netlist() {
    scratch=${TMPDIR:-/tmp}/compare_builds.$$
    sed 's/(\* src = "[^"]*" \*)//' "$1" > "$scratch.first" &&
        sed 's/(\* src = "[^"]*" \*)//' "$2" > "$scratch.second" &&
        cmp -s "$scratch.first" "$scratch.second"
    result=$?
    rm -f "$scratch.first" "$scratch.second"
    return $result
}

same=0
differ=0
for file in $files; do
    if [ ! -f "$first/$file" ]; then
        echo "missing  $file"
        differ=$((differ + 1))
    elif case $file in *.v) same_netlist "$first/$file" "$second/$file" ;; *) cmp -s "$first/$file" "$second/$file" ;; esac; then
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
echo "PASS compare_builds: $same stage outputs the same"
