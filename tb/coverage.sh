#!/usr/bin/env bash
# ============================================================================
# coverage.sh : RTL line and branch coverage over the bench runs
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

build=${COVERAGE_BUILD:-build/coverage}
design=${COVERAGE_DESIGN:-designs/repack.json}
jobs=${COVERAGE_JOBS:-4}
limit=90

mkdir -p "$build"

# ============================================================================
# Bench with coverage points
# ============================================================================
# The C++ is built without optimization, which cuts the build from about
# six minutes to about one. The runs still take only seconds.
verilator --binary --timing -Wno-fatal -j "$jobs" --coverage-line \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module repack_tb --Mdir "$build/obj" -o repack_tb \
  rtl/repack_pkg.sv rtl/common/*.sv rtl/partition/*.sv rtl/spine/*.sv rtl/repack.sv \
  sim/*.sv tb/*.sv > "$build/build.log" 2>&1 || {
    tail -n 20 "$build/build.log"
    echo "COVERAGE FAIL: bench build, see $build/build.log"
    exit 1
  }

# ============================================================================
# Runs at the seeds of the design file
# ============================================================================
rm -rf "$build/runs"
mkdir -p "$build/runs"

mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

failed=0
data=()
for plusargs in "${runs[@]}"; do
  name=$(sed -n 's/.*+test=\([A-Za-z0-9_]*\).*/\1/p' <<< "$plusargs")
  seed=$(sed -n 's/.*+seed=\([0-9]*\).*/\1/p' <<< "$plusargs")
  stem="$build/runs/${name}_${seed}"

  if ! "$build/obj/repack_tb" $plusargs +period_ns=0.909 \
       "+verilator+coverage+file+$stem.dat" > "$stem.log" 2>&1; then
    echo "coverage: run $plusargs exited with an error, see $stem.log"
    failed=1
  elif ! grep -q '^BENCH PASS' "$stem.log"; then
    echo "coverage: run $plusargs did not pass, see $stem.log"
    failed=1
  fi

  if [ ! -s "$stem.dat" ]; then
    echo "coverage: run $plusargs wrote no $stem.dat"
    failed=1
  else
    data+=("$stem.dat")
  fi
done

if [ "${#data[@]}" -eq 0 ]; then
  echo "coverage: no coverage data"
  exit 1
fi

verilator_coverage --write "$build/merged.dat" "${data[@]}"

# ============================================================================
# Figures per file
# ============================================================================
# Points are summed over instances, so a module counts once. Files outside
# rtl/ (models and bench) are left out.
awk -v uncovered="$build/uncovered.txt" '
  /^C / {
    count = $NF
    record = $0
    sub(/^C \047/, "", record)
    sub(/\047 [0-9]+$/, "", record)
    split("", key)
    n = split(record, fields, "\001")
    for (i = 1; i <= n; i++) {
      split(fields[i], pair, "\002")
      key[pair[1]] = pair[2]
    }
    if (key["f"] !~ /^rtl\//) {
      next
    }
    point = key["f"] ":" key["l"] " " key["t"] " " key["o"] " (column " key["n"] ")"
    hits[point] += count
    kind[point] = key["t"]
    file[point] = key["f"]
  }

  END {
    printf "" > uncovered
    for (point in hits) {
      name = file[point]
      names[name] = 1
      total[name, kind[point]]++
      if (hits[point] > 0) {
        covered[name, kind[point]]++
      } else {
        print point > uncovered
      }
    }
    for (name in names) {
      print name, covered[name, "line"] + 0, total[name, "line"] + 0, covered[name, "branch"] + 0, total[name, "branch"] + 0
    }
  }
' "$build/merged.dat" | sort > "$build/figures.txt"

sort -o "$build/uncovered.txt" "$build/uncovered.txt"

status=0
awk -v limit="$limit" '
  function percent(hit, all) {
    return all == 0 ? "-" : sprintf("%.1f%%", 100 * hit / all)
  }

  BEGIN {
    printf "%-36s %11s %7s %11s %7s\n", "file", "lines", "", "branches", ""
  }

  {
    printf "%-36s %5d/%-5d %7s %5d/%-5d %7s\n", $1, $2, $3, percent($2, $3), $4, $5, percent($4, $5)
    line_hit += $2
    line_all += $3
    branch_hit += $4
    branch_all += $5
  }

  END {
    printf "%-36s %5d/%-5d %7s %5d/%-5d %7s\n", "total", line_hit, line_all, percent(line_hit, line_all),
           branch_hit, branch_all, percent(branch_hit, branch_all)
    if (line_all == 0 || branch_all == 0) {
      print "coverage: no RTL coverage points"
      exit 1
    }
    if (100 * line_hit < limit * line_all || 100 * branch_hit < limit * branch_all) {
      printf "coverage: under %d%% of lines or branches\n", limit
      exit 1
    }
  }
' "$build/figures.txt" || status=1

echo "coverage: points not reached are listed in $build/uncovered.txt"
if [ "$failed" -ne 0 ] || [ "$status" -ne 0 ]; then
  echo "COVERAGE FAIL"
  exit 1
fi
echo "COVERAGE PASS"
