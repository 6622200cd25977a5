#!/usr/bin/env bash
# ============================================================================
# run_reset_x.sh : build and run the reset-x testbench
# ============================================================================

set -u

gates=0
expect_fail=0
while [ $# -gt 0 ]; do
  case $1 in
    --gates)       gates=1; shift ;;
    --expect-fail) expect_fail=1; shift ;;
    *)             break ;;
  esac
done
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 [--gates] [--expect-fail] OUT_DIR [CASE_FILE]" >&2
  exit 2
fi
out=$1
case_file=${2:-}

root=$(cd "$(dirname "$0")/../.." && pwd)
cpus=${RESET_X_CPUS:-14}
limit=${RESET_X_TIMEOUT:-600}

fail() {
  echo "reset-x: ERROR $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in iverilog vvp taskset timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# The compiler output filter below matches the wording of version 13.
version=$(iverilog -V 2>&1 | head -n 1)
case $version in
  "Icarus Verilog version 13."*) ;;
  *) fail "iverilog 13 is needed, $(command -v iverilog) is '$version'" ;;
esac

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/cells.ys "$out"/cells.log "$out"/cells.v "$out"/bridge_flops.txt "$out"/reset_x_deposit.svh \
      "$out"/compile.log "$out"/sim.log "$out"/ste_reset_x_tb.vvp

design=("$root"/rtl/*.sv)
if [ $gates -eq 1 ]; then
  command -v yosys > /dev/null || fail "yosys not found"
  netlist=$root/build/flow/results/asap7/ste/base/1_2_yosys.v
  [ -f "$netlist" ] || fail "missing $netlist"
  for file in "${design[@]}"; do
    [ "$file" -nt "$netlist" ] && echo "reset-x: note $(basename "$file") is newer than the netlist"
  done

  # Gate models come from the Liberty functions. The kit clock gates have no
  # function there and are skipped, so the three RVT cells of the clock
  # wrappers use the testbench models.
  nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  for vt in LVT SLVT; do
    for lib in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
               OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
               SEQ_${vt}_TT_nldm_220123.lib; do
      [ -f "$nldm/asap7sc7p5t_$lib" ] || fail "missing $nldm/asap7sc7p5t_$lib"
      echo "read_liberty -ignore_miss_func $nldm/asap7sc7p5t_$lib" >> "$out"/cells.ys
    done
  done
  echo "proc" >> "$out"/cells.ys
  echo "write_verilog -noattr $out/cells.v" >> "$out"/cells.ys
  TMPDIR=/tmp taskset -c "$cpus" timeout "$limit" yosys -q -l "$out"/cells.log "$out"/cells.ys > /dev/null 2>&1 \
    || fail "yosys could not write the cell models, see $out/cells.log"
  design=("$netlist" "$out"/cells.v)
fi

# ----------------------------------------------------------------------------
# Power-up deposit
# ----------------------------------------------------------------------------
# deposit_bridge() sets the bridge's pending request and the core's
# acknowledge. In the netlist every bit is a flop that keeps its RTL name, and
# the value goes into the state of the cell model. A QN cell stores the
# inverse of its D input.
deposit=$out/reset_x_deposit.svh
cat > "$deposit" << 'EOF'
  task automatic deposit_bridge(input logic        request,
                                input logic        request_write,
                                input logic [11:0] request_address,
                                input logic [31:0] request_data,
                                input logic        acknowledge);
EOF

if [ $gates -eq 0 ]; then
  for signal in request request_write request_address request_data acknowledge; do
    echo "    u_ste.u_apb.$signal = $signal;" >> "$deposit"
  done
else
  bridge_bits=(request request_write acknowledge)
  for bit in {0..11}; do bridge_bits+=("request_address[$bit]"); done
  for bit in {0..31}; do bridge_bits+=("request_data[$bit]"); done

  grep -E '^ +[A-Za-z0-9_]+ +\\u_apb\.[a-z_]+(\[[0-9]+\])?\$[A-Za-z0-9_]+ +\($' "$netlist" > "$out"/bridge_flops.txt
  for signal in "${bridge_bits[@]}"; do
    line=$(grep -F " \\u_apb.$signal\$" "$out"/bridge_flops.txt)
    [ -n "$line" ] || fail "no flop u_apb.$signal in $netlist"
    [ "$(echo "$line" | wc -l)" -eq 1 ] || fail "more than one flop u_apb.$signal in $netlist"
    read -r cell instance rest <<< "$line"
    case $cell in
      DFFHQN*|DFFLQN*|DFFASRHQN*) echo "    u_ste.$instance .IQN = ~$signal;" >> "$deposit" ;;
      DFFHQx*|DFFLQx*)            echo "    u_ste.$instance .IQ = $signal;" >> "$deposit" ;;
      *)                          fail "u_apb.$signal is a $cell, whose state is not known here" ;;
    esac
  done
fi
echo "  endtask" >> "$deposit"

sources=("${design[@]}"
         "$root"/tb/fakeram7_256x32_model.v
         "$root"/tb/fakeram_256x64_model.v
         "$root"/tb/reset_x/ICGx1_ASAP7_75t_R.sv
         "$root"/tb/reset_x/INVx2_ASAP7_75t_R.sv
         "$root"/tb/reset_x/AO22x2_ASAP7_75t_R.sv
         "$root"/tb/reset_x/ste_reset_x_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# case plusargs, # starts a comment
plusargs=()
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "missing case file $case_file"
  while read -r -a words; do
    for word in "${words[@]}"; do
      case $word in
        +*) plusargs+=("$word") ;;
        *)  fail "case file $case_file: '$word' is not a plusarg" ;;
      esac
    done
  done < <(sed -e 's/#.*//' "$case_file")
  [ ${#plusargs[@]} -gt 0 ] || fail "case file $case_file holds no plusarg"
fi

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# Icarus reports every always_comb that reads a constant part select, and then
# makes it sensitive to the whole vector. That is harmless, so only this
# message is let through and any other compiler output stops the run.
taskset -c "$cpus" timeout "$limit" \
  iverilog -g2012 -s ste_reset_x_tb -I "$out" -o "$out"/ste_reset_x_tb.vvp "${sources[@]}" \
  > "$out"/compile.log 2>&1
status=$?
[ $status -eq 0 ] || { cat "$out"/compile.log; fail "iverilog exit $status"; }

other=$(grep -v "sorry: constant selects in always_\* processes are not fully supported" "$out"/compile.log)
if [ -n "$other" ]; then
  echo "$other"
  fail "unexpected iverilog output, see $out/compile.log"
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
view=rtl
[ $gates -eq 0 ] || view=gates
echo "reset-x: $(basename "$out") on the $view ${plusargs[*]:-}"
taskset -c "$cpus" timeout "$limit" \
  vvp -n "$out"/ste_reset_x_tb.vvp "${plusargs[@]}" > "$out"/sim.log 2>&1
status=$?
cat "$out"/sim.log
[ $status -ne 124 ] || fail "vvp timed out after $limit s"

summary=$(grep -E "^reset-x: [0-9]+ passed, [0-9]+ failed, [0-9]+ skipped$" "$out"/sim.log)
[ -n "$summary" ] || fail "no summary line in $out/sim.log (vvp exit $status)"
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed.*/\1/')

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ $expect_fail -eq 0 ]; then
  [ $status -eq 0 ] && [ "$failed" -eq 0 ] || fail "unknown output or register off its reset value (vvp exit $status)"
  echo "reset-x: PASS"
else
  [ $status -ne 0 ] && [ "$failed" -gt 0 ] || fail "bad case $(basename "$case_file") was not caught"
  grep -q "^reset-x: FAIL .* = " "$out"/sim.log || fail "bad case failed without a wrong output or register value"
  echo "reset-x: PASS (bad case $(basename "$case_file") caught)"
fi
