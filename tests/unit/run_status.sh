#!/bin/sh
# STATUS.STATE crossing of release 1.5 with forced skew.
# Usage: tests/unit/run_status.sh RTL_FOLDER OUT_FOLDER [--fails]
# Every case must pass with no skew, with bit 2 of the code 600 ps late, and with status_reset_n 50 ps late at
# bit 2 or at bits 1 and 0 of its synchronizer. With --fails, the release's first form of the crossing must be
# rejected under the bit skew, and its second form under either reset skew.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:?usage: run_status.sh RTL_FOLDER OUT_FOLDER [--fails]}
out=${2:?usage: run_status.sh RTL_FOLDER OUT_FOLDER [--fails]}
mode=${3:-}
cases=$root/tests/cases
mkdir -p "$out"

# Apply the sed scripts in order to a copy of the register block, and build the bench on it
build() {
  name=$1
  shift
  folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$rtl/dfr_apb_regs.sv" "$folder/source.sv"
  for script in "$@"; do
    sed -f "$cases/$script" "$folder/source.sv" > "$folder/patched.sv"
    if cmp -s "$folder/source.sv" "$folder/patched.sv"; then
      echo "FAIL $name: $script changes nothing in $rtl/dfr_apb_regs.sv"
      return 1
    fi
    mv "$folder/patched.sv" "$folder/source.sv"
  done
  mv "$folder/source.sv" "$folder/dfr_apb_regs.sv"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module status_tb -Mdir "$folder/obj" \
    "$root/tests/unit/status_tb.sv" "$folder/dfr_apb_regs.sv" "$rtl/dfr_event_counter.sv" "$rtl/dfr_sync.sv" \
    "$rtl/dfr_reset_sync.sv" "$rtl/dfr_clock_gate.sv" "$root/tb/kit_cells.sv" > "$folder/build.log" 2>&1 \
    || { echo "FAIL $name: the bench does not build"; tail -n 20 "$folder/build.log"; return 1; }
}

# Each run starts from random register contents, with the clocks of mode A or B
run() {
  name=$1
  seed=$2
  clocks=$3
  log=$out/$name/mode_$clocks.$seed.log
  timeout 120 "$out/$name/obj/Vstatus_tb" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed +mode=$clocks > "$log" 2>&1 || true
}

# Build every case side by side
start() {
  for item in "$@"; do
    name=${item%%:*}
    scripts=$(echo "${item#*:}" | tr ',' ' ')
    ( build "$name" $scripts > "$out/$name.build.txt" 2>&1 ) &
  done
  wait
  status=0
  for item in "$@"; do
    name=${item%%:*}
    cat "$out/$name.build.txt"
    [ -x "$out/$name/obj/Vstatus_tb" ] || status=1
  done
  return $status
}

if [ "$mode" = "--fails" ]; then
  echo "building status_tb on the earlier forms of $rtl"
  start first_form_bit_skew:status_first_form.sed,status_bit_skew.sed \
    second_form_reset_skew:status_second_form.sed,status_reset_skew.sed \
    second_form_reset_skew_low:status_second_form.sed,status_reset_skew_low.sed
  message='^FAIL [0-9]* ps \[rst_rx_n from every code\]: STATE (sample|read) .*, a state that the lock machine did not hold'
  failed=0
  for name in first_form_bit_skew second_form_reset_skew second_form_reset_skew_low; do
    for pair in A.1 B.2; do
      clocks=${pair%.*}
      seed=${pair#*.}
      run "$name" $seed $clocks
      log=$out/$name/mode_$clocks.$seed.log
      count=$(sed -n 's/^  rst_rx_n from every code: \([0-9][0-9]*\) errors, .*/\1/p' "$log")
      grep -m 1 -E "$message" "$log" | sed 's/^/  /' || true
      if grep -q '%Error: .*status_tb: [0-9]* errors' "$log" && grep -q -E "$message" "$log" && [ "${count:-0}" -gt 0 ]; then
        echo "REJECTED $name mode $clocks seed $seed: $count errors in the rst_rx_n section"
      else
        echo "NOT REJECTED $name mode $clocks seed $seed (see $log)"
        failed=1
      fi
    done
  done
  exit $failed
fi

echo "building status_tb on $rtl"
start no_skew: bit_skew:status_bit_skew.sed reset_skew:status_reset_skew.sed reset_skew_low:status_reset_skew_low.sed
failed=0
for name in no_skew bit_skew reset_skew reset_skew_low; do
  for pair in A.1 A.2 B.1 B.2; do
    clocks=${pair%.*}
    seed=${pair#*.}
    run "$name" $seed $clocks
    log=$out/$name/mode_$clocks.$seed.log
    if grep -q "^PASS$" "$log" && ! grep -q -e "^FAIL" -e "%Error" "$log"; then
      echo "PASS status_tb $name mode $clocks seed $seed: $(grep '^  code moves' "$log" | sed 's/^  //')"
    else
      echo "FAIL status_tb $name mode $clocks seed $seed (see $log)"
      grep -m 4 -e "^FAIL" -e "%Error" "$log" | sed 's/^/  /'
      failed=1
    fi
  done
done
exit $failed
