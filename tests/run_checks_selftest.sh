#!/usr/bin/env bash
# ============================================================================
# run_checks_selftest.sh
# Each check on its good and deliberately bad inputs
# ============================================================================
# A bad input must fail its check with the expected reason, a good one pass.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${BUILD:-build}/checks/selftest
mkdir -p "$out"
cases=tests/cases
python=${PYTHON:-python3}
passed=0
failed=0

# expect NAME pass|fail TEXT COMMAND...: the verdict, and TEXT in the output
expect() {
  local name=$1 wanted=$2 text=$3
  shift 3
  local output status
  output=$("$@" 2>&1)
  status=$?
  local verdict=pass
  if [ "$status" -ne 0 ]; then
    verdict=fail
  fi
  if [ "$verdict" = "$wanted" ] && grep -qF -- "$text" <<< "$output"; then
    echo "ok    $name: $(tail -1 <<< "$output")"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: wanted $wanted with '$text', got status $status:"
    sed 's/^/      /' <<< "$output" | tail -5
    failed=$((failed + 1))
  fi
}

# ============================================================================
# Floorplan
# ============================================================================
floorplan=$cases/floorplan
expect "floorplan, good slice" pass "PASS" \
  "$python" checks/floorplan.py $floorplan/slice_good.def --netlist $floorplan/slice_synth.v \
  --settings $floorplan/slice_settings.tcl
expect "floorplan, slice pin on the north edge" fail "(pins)" \
  "$python" checks/floorplan.py $floorplan/slice_pin_north.def --netlist $floorplan/slice_synth.v \
  --settings $floorplan/slice_settings.tcl
expect "floorplan, slice without its netlist" fail "(utilization)" \
  "$python" checks/floorplan.py $floorplan/slice_good.def --settings $floorplan/slice_settings.tcl
expect "floorplan, good top" pass "PASS" \
  "$python" checks/floorplan.py $floorplan/top_good.def --lef $floorplan/hje_slice.lef \
  --slice-def $floorplan/slice_good.def --settings $floorplan/top_settings.tcl
expect "floorplan, top with two slices swapped" fail "(slices)" \
  "$python" checks/floorplan.py $floorplan/top_slices_swapped.def --lef $floorplan/hje_slice.lef \
  --slice-def $floorplan/slice_good.def --settings $floorplan/top_settings.tcl
expect "floorplan, missing DEF" fail "missing file" \
  "$python" checks/floorplan.py $floorplan/absent.def

# ============================================================================
# Pin order
# ============================================================================
expect "pin_order, listed order" pass "PASS" \
  "$python" checks/pin_order.py $floorplan/top_good.def $cases/pin_order/south_pins.txt
expect "pin_order, two names swapped" fail "position 4 from the west" \
  "$python" checks/pin_order.py $floorplan/top_good.def $cases/pin_order/south_pins_swapped.txt

# ============================================================================
# Threshold voltages
# ============================================================================
expect "vt_share, a quarter SLVT" pass "PASS" \
  "$python" checks/vt_share.py $cases/vt_share/vt_mixed.v
expect "vt_share, half SLVT" fail "SLVT 50.0%" \
  "$python" checks/vt_share.py $cases/vt_share/vt_slvt_heavy.v

# ============================================================================
# Flat timing
# ============================================================================
flat=$cases/flat_timing
flat_inputs=(--top tiny_top --netlist $flat/tiny_top.v --spef $flat/tiny_top.spef
  --block-netlist $flat/tiny_block.v --block-spef $flat/tiny_block.spef --blocks "u_block0 u_block1")
expect "flat_timing, met" pass "PASS" \
  "$python" checks/flat_timing.py "${flat_inputs[@]}" --sdc $flat/tiny.sdc --out "$out/flat_met"
expect "flat_timing, period too short" fail "func SS setup" \
  "$python" checks/flat_timing.py "${flat_inputs[@]}" --sdc $flat/tiny_short_period.sdc --modes func \
  --corners SS --out "$out/flat_short"
expect "flat_timing, missing parasitics" fail "missing input" \
  "$python" checks/flat_timing.py "${flat_inputs[@]}" --block-spef $flat/absent.spef --sdc $flat/tiny.sdc \
  --out "$out/flat_missing"
expect "flat_timing, budgets from the mean arrival of the top alone" pass "PASS" \
  "$python" checks/flat_timing.py "${flat_inputs[@]}" --block-lib $flat/tiny_block.lib --sdc $flat/tiny_mean.sdc \
  --out "$out/flat_mean"
expect "flat_timing, budgets from a clock without registers" fail "the top alone ended" \
  "$python" checks/flat_timing.py "${flat_inputs[@]}" --block-lib $flat/tiny_block.lib \
  --sdc $flat/tiny_mean_virtual.sdc --modes func --corners SS --out "$out/flat_mean_virtual"
expect "flat_timing, budgets from the mean without a block view" fail "missing input" \
  "$python" checks/flat_timing.py "${flat_inputs[@]}" --block-lib $flat/absent.lib --sdc $flat/tiny_mean.sdc \
  --out "$out/flat_mean_no_view"

# ============================================================================
# Simulations
# ============================================================================
expect "reset_x, every control output reset" pass "PASS" \
  "$python" checks/reset_x.py --source $cases/reset_x/hje_top_reset.sv --out "$out/reset_good"
expect "reset_x, interrupt without reset" fail "first on apb_irq" \
  "$python" checks/reset_x.py --source $cases/reset_x/hje_top_unreset.sv --out "$out/reset_bad"
expect "scan_shift, good chains" pass "PASS" \
  "$python" checks/scan_shift.py hje_slice $cases/scan_shift/slice_good.v --out "$out/scan_good"
expect "scan_shift, one flop skipped" fail "the chains hold 23 flops" \
  "$python" checks/scan_shift.py hje_slice $cases/scan_shift/slice_broken.v --out "$out/scan_broken"

# ============================================================================
# Flow gate
# ============================================================================
gate=$cases/flow_gate
expect "flow_gate, routed stage met" pass "PASS" \
  "$python" checks/flow_gate.py --pending $gate/pending_other_level $gate/route_good.gate
expect "flow_gate, router violations left" fail "drc_violations 3" \
  "$python" checks/flow_gate.py --pending $gate/pending_other_level $gate/route_drc.gate
expect "flow_gate, negative slack not pending" fail "setup_wns_ps_SS -4.2 ps" \
  "$python" checks/flow_gate.py --pending $gate/pending_other_level $gate/route_negative_slack.gate
expect "flow_gate, negative slack pending" pass "PASS" \
  "$python" checks/flow_gate.py --pending $gate/pending_slack $gate/route_negative_slack.gate
expect "flow_gate, router violations pending" pass "drc_violations 3 is pending" \
  "$python" checks/flow_gate.py --pending $gate/pending_routing $gate/route_drc.gate
expect "flow_gate, routing row covers no slack" fail "setup_wns_ps_SS -4.2 ps" \
  "$python" checks/flow_gate.py --pending $gate/pending_routing $gate/route_negative_slack.gate
expect "flow_gate, slack row without a figure" fail "no phrase such as" \
  "$python" checks/flow_gate.py --pending $gate/pending_slack_unread $gate/route_good.gate
expect "flow_gate, setup row without its TNS" fail "has no '(TNS ... ns)'" \
  "$python" checks/flow_gate.py --pending $gate/pending_slack_no_total $gate/route_negative_slack.gate
expect "flow_gate, top final within its row" pass "bound -29.7 ps" \
  "$python" checks/flow_gate.py --pending $gate/pending_top $gate/final_top_within.gate
expect "flow_gate, top final far below its row" fail "setup_wns_ps_SS -150.0 ps, worse than" \
  "$python" checks/flow_gate.py --pending $gate/pending_top $gate/final_top_over.gate
expect "flow_gate, hold at a corner that no row names" fail "names FF hold" \
  "$python" checks/flow_gate.py --pending $gate/pending_top $gate/final_top_over.gate
expect "flow_gate, top final with its TNS below the row" fail "setup_tns_ps_SS -1750.0 ps" \
  "$python" checks/flow_gate.py --pending $gate/pending_top $gate/final_top_total_over.gate
expect "flow_gate, top final at the flow's own row" pass "bound -21.3 ps" \
  "$python" checks/flow_gate.py --pending $gate/pending_flow_top $gate/final_top_within.gate
expect "flow_gate, top final below the flow's own row" fail "setup_wns_ps_SS -27.5 ps, worse than the -12.9 ps" \
  "$python" checks/flow_gate.py --pending $gate/pending_flow_x36 $gate/final_top_flow_over.gate
expect "flow_gate, top final with its TNS below the flow's own row" fail "setup_tns_ps_SS -515.0 ps, worse than" \
  "$python" checks/flow_gate.py --pending $gate/pending_flow_x36 $gate/final_top_flow_over.gate
expect "flow_gate, flow's own row under a key with colons" fail "sign-off reads a key with colons" \
  "$python" checks/flow_gate.py --pending $gate/pending_flow_colon $gate/final_top_met.gate
expect "flow_gate, top route stage before the ECO" pass "any size before the last stage" \
  "$python" checks/flow_gate.py --pending $gate/pending_top $gate/route_top_negative_slack.gate
expect "flow_gate, slack rows of signoff/pending read" pass "PASS" \
  "$python" checks/flow_gate.py --pending signoff/pending $gate/final_top_met.gate $gate/route_good.gate
expect "flow_gate, signoff/pending against setup -150 ps" fail "setup_wns_ps_SS -150.0 ps" \
  "$python" checks/flow_gate.py --pending signoff/pending $gate/final_top_over.gate
expect "flow_gate, routed stage without unrouted nets" fail "no unrouted_nets" \
  "$python" checks/flow_gate.py --pending $gate/pending_other_level $gate/route_no_unrouted.gate
expect "flow_gate, report cut short" fail "no 'end' line" \
  "$python" checks/flow_gate.py --pending $gate/pending_other_level $gate/route_cut_short.gate
expect "flow_gate, missing report" fail "missing file" \
  "$python" checks/flow_gate.py $gate/absent.gate

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
