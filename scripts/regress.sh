#!/bin/sh
# Top-level bench at BRANCH_METRIC_UNITS 4 and 8 (or the values given), from the project's root.
set -eu
cd "$(dirname "$0")/.."

if [ ! -f design.json ]; then
    echo "regress: design.json is missing" >&2
    exit 1
fi
for tool in verilator python3 make; do
    command -v "$tool" >/dev/null || { echo "regress: $tool not found" >&2; exit 1; }
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
for model in $models; do
    [ -f "$model" ] || { echo "regress: $model is missing" >&2; exit 1; }
done

# one line per item: top, period, then each file, include folder and run
field() {
    python3 - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
what = sys.argv[1]
if what == "top":
    print(bench["top"])
elif what == "period":
    print(design["clocks"][0]["period_ns"])
elif what == "timescale":
    print(bench.get("timescale") or "1ns/1ps")
elif what == "rtl":
    print("\n".join(design["files"]))
elif what == "bench":
    print("\n".join(bench["files"]))
elif what == "inc":
    print("\n".join(design.get("inc") or []))
elif what == "runs":
    print("\n".join(bench["plusargs"]))
EOF
}

top=$(field top)
period=$(field period)
timescale=$(field timescale)
failed=0
summary=""

for units in ${*:-4 8}; do
    dir=build/regress/$units
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"

    # the bench never overrides parameters, so the copy gets another default
    sed -i -E "s/(parameter[^;,)]*BRANCH_METRIC_UNITS[[:space:]]*=[[:space:]]*)[0-9]+/\1$units/" "$dir/rtl/burst_equalizer.sv"
    if ! grep -Eq "BRANCH_METRIC_UNITS[[:space:]]*=[[:space:]]*$units\b" "$dir/rtl/burst_equalizer.sv"; then
        echo "regress: could not set BRANCH_METRIC_UNITS to $units in the copy of rtl/burst_equalizer.sv" >&2
        exit 1
    fi

    sources=""
    for file in $(field rtl); do
        case "$file" in
            rtl/*) sources="$sources $dir/$file" ;;
            *) sources="$sources $file" ;;
        esac
    done
    includes="-I$dir/rtl"
    for folder in $(field inc); do
        includes="$includes -I$folder"
    done

    echo "regress: building the bench at BRANCH_METRIC_UNITS $units"
    if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MODDUP --x-initial unique --x-assign unique -j 4 \
            --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$dir/obj" --top-module "$top" -o bench \
            $includes $sources $(field bench) $models >"$dir/build.log" 2>&1; then
        echo "regress: the bench does not build at BRANCH_METRIC_UNITS $units, see $dir/build.log" >&2
        failed=1
        summary="$summary
$units  build failed"
        continue
    fi

    field runs | while IFS= read -r plusargs; do
        name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/ //g')
        log="$dir/run.$name.log"
        start=$(date +%s)
        # plusargs split into words on purpose
        # shellcheck disable=SC2086
        timeout 600 "$dir/obj/bench" $plusargs "+branch_metric_units=$units" "+period_ns=$period" >"$log" 2>&1 || true
        seconds=$(( $(date +%s) - start ))
        verdict=$(grep -v -E '^(FIGURE |- |$)' "$log" | tail -n 1)
        if [ "$verdict" = "BENCH PASS" ] && ! grep -Eq 'BENCH FAIL|^%(Error|Fatal)' "$log"; then
            echo "$units  $name  pass  ${seconds} s  $(grep '^FIGURE' "$log" | tr '\n' ' ')"
        else
            echo "$units  $name  FAIL  ${seconds} s  $(grep -m 1 -E 'BENCH FAIL|^ERROR|^%(Error|Fatal)' "$log")"
        fi
    done | tee "$dir/summary.txt"
    if grep -q "  FAIL  " "$dir/summary.txt"; then
        failed=1
    fi
done

if [ -n "$summary" ]; then
    echo "$summary"
fi
exit $failed
