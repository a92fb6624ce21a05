#!/usr/bin/env bash
# builds the clock-domain unit harness in Verilator and runs it over clock settings and seeds
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl_dir="${RTL_DIR:-$root/rtl}"
out="${CDC_BUILD:-$root/build/unit_cdc}"
seeds="${SEEDS:-1 2 3 4 5 6}"
episodes="${EPISODES:-200}"
jobs="${JOBS:-2}"

# name, clk_core half period, clk_ctl half period, reset low time (ps)
# functional clocks at the specified minimum; both at the shift-mode rate; slow clk_ctl; slow clk_core
settings="${SETTINGS:-func:500:2000:40000 equal:5000:5000:110000 slow_ctl:500:8000:120000 slow_core:4000:2000:90000}"

# directed cases at the functional clocks: name, then plusargs joined by commas
# late_write_pointer: 1,020 ps into the write pointer's synchronizer, and a clk_core edge 5 ps after every clk_ctl edge
cases="${CASES-late_write_pointer:+phase_ps=5,+write_pointer_delay_ps=1020}"

rtl=(lpm_pkg.sv lpm_reset_sync.sv lpm_reset_ctrl.sv lpm_update_queue.sv lpm_regfile.sv
     lpm_regs.sv lpm_err_counter.sv lpm_clock_gate.sv)
sources=()
for file in "${rtl[@]}"; do
    sources+=("$rtl_dir/$file")
done
sources+=("$root/tb/models/fakeregfile_64x64.v" "$root/tb/models/ICGx1_ASAP7_75t_R.v" "$here/cdc_tb.sv")

build() {
    local name="$1" sync="$2"
    mkdir -p "$out/$name"
    verilator --binary --timing -j "$jobs" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique --top-module cdc_tb -Mdir "$out/$name" \
        "${sources[@]:0:1}" "$sync" "${sources[@]:1}" >"$out/$name/build.log" 2>&1 || {
        tail -30 "$out/$name/build.log"
        return 1
    }
}

passed=0
failed=0

# run VARIANT NAME SEED PLUSARGS...
run() {
    local variant="$1" name="$2" seed="$3"
    shift 3
    local log="$out/$variant/$name.seed$seed.log"
    "$out/$variant/Vcdc_tb" +seed="$seed" +episodes="$episodes" "$@" ${EXTRA:-} \
        +verilator+seed+"$seed" +verilator+rand+reset+2 >"$log" 2>&1
    if grep -q "^CDC PASS" "$log"; then
        passed=$((passed + 1))
        echo "pass $variant $name seed $seed: $(grep -E '^words taken' "$log")"
    else
        failed=$((failed + 1))
        echo "FAIL $variant $name seed $seed"
        grep -E "^FAIL|Error|error" "$log" | head -5
    fi
}

for variant in plain meta; do
    if [ "$variant" = plain ]; then sync="$rtl_dir/lpm_sync.sv"; else sync="$here/meta/lpm_sync.sv"; fi
    if ! build "$variant" "$sync"; then
        echo "build of $variant failed"
        failed=$((failed + 1))
        continue
    fi
    for setting in $settings; do
        IFS=: read -r name core_half ctl_half reset_ps <<<"$setting"
        for seed in $seeds; do
            run "$variant" "$name" "$seed" +reset_ps="$reset_ps" +core_half_ps="$core_half" +ctl_half_ps="$ctl_half"
        done
    done
    for case in $cases; do
        IFS=: read -r name plusargs <<<"$case"
        for seed in $seeds; do
            run "$variant" "$name" "$seed" +reset_ps=40000 ${plusargs//,/ }
        done
    done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
