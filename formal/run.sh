#!/usr/bin/env bash
# ============================================================================
# run.sh : mutant equivalence proofs and the known-bad check
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
WORK=${FORMAL_WORK:-$ROOT/build/formal}
LANES=${FORMAL_LANES:-2}
MITER="python3 $ROOT/formal/miter.py"
TRACE="python3 $ROOT/formal/trace.py"
ENV=$ROOT/formal/env
MUTANTS=$ROOT/formal/mutants

for tool in yosys sby yosys-abc yices-smt2 z3 python3 patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal: $tool is not installed"
    exit 1
  fi
done

rm -rf "$WORK"
mkdir -p "$WORK"
START=$(date +%s)

# ----------------------------------------------------------------------------
# One proof step
# ----------------------------------------------------------------------------
# step NAME MODE SECONDS DEPTH [miter.py arguments]
# MODE is prove (abc pdr), induct (smtbmc yices), induct_z3 (smtbmc z3) or
# search (abc bmc3). A search DEPTH of FIRST:LAST checks frames FIRST to LAST
# only.
# Prints PASS, FAIL, TIMEOUT or ERROR, and leaves NAME.log and NAME.trace.
step() {
  local name=$1 mode=$2 seconds=$3 depth=$4 first=""
  shift 4
  if [[ $depth == *:* ]]; then
    first=" -S ${depth%:*}"
    depth=${depth#*:}
  fi
  local folder=$WORK/$name
  local begin
  begin=$(date +%s)

  if ! $MITER --work "$folder" "$@" > "$WORK/$name.log" 2>&1; then
    echo "ERROR"
    return
  fi

  local engine options
  case $mode in
    prove)     options="mode prove";               engine="abc pdr" ;;
    induct)    options="mode prove\ndepth $depth"; engine="smtbmc yices" ;;
    induct_z3) options="mode prove\ndepth $depth"; engine="smtbmc z3" ;;
    search)    options="mode bmc\ndepth $depth";   engine="abc bmc3$first" ;;
  esac
  printf "[options]\n%b\n\n[engines]\n%s\n\n[script]\nread_rtlil miter.il\nprep -top miter\n\n[files]\nmiter.il\n" \
    "$options" "$engine" > "$folder/check.sby"

  local code=0
  (cd "$folder" && timeout "$seconds" sby -j 1 -f check.sby >> "$WORK/$name.log" 2>&1) || code=$?
  local status
  status=$(cat "$folder/check/status" 2> /dev/null | cut -d' ' -f1 || true)
  echo "$name $mode $(( $(date +%s) - begin )) s status ${status:-none} exit $code" >> "$WORK/steps.txt"

  if [[ $code -eq 124 ]]; then
    echo "TIMEOUT"
  elif [[ $status == PASS ]]; then
    echo "PASS"
  elif [[ $status == FAIL ]]; then
    local vcd
    local vcd pairs=""
    vcd=$(ls "$folder"/check/engine_0/trace*.vcd 2> /dev/null | head -n 1 || true)
    if [[ -f $folder/miter.il.pairs ]]; then
      pairs="--pairs $folder/miter.il.pairs"
    fi
    if [[ -n $vcd ]]; then
      $TRACE "$vcd" --reset-cycles "$TRACE_RESET" --show "$TRACE_SHOW" $pairs > "$WORK/$name.trace" 2>&1 || true
    fi
    echo "FAIL"
  else
    echo "ERROR"
  fi
}

# Verdict line of one mutant, kept under its number
record() {
  local key=$1 label=$2 verdict=$3 reason=$4
  printf "%-46s %-15s %s\n" "$label" "$verdict" "$reason" > "$WORK/verdict.$key"
  echo "$verdict" > "$WORK/status.$key"
}

elapsed() {
  echo "$(( $(date +%s) - $1 )) s"
}

# A check run on a broken copy, which must give a counterexample
must_fail() {
  local key=$1 label=$2 begin result
  shift 2
  begin=$(date +%s)
  result=$(TRACE_RESET=${TRACE_RESET:-8} TRACE_SHOW="" step "$@")
  if [[ $result == FAIL ]]; then
    record "$key" "$label" COUNTEREXAMPLE "as required, $(elapsed "$begin")"
  else
    record "$key" "$label" "$result" "a counterexample was required, $(elapsed "$begin")"
  fi
}

PARTITION_PORT="--reset rst_n --free send --env $ENV/partition_link.svh"

# ============================================================================
# Port rules
# ============================================================================
# The engine is proved to keep the rules of partition_link.svh on its four
# partition ports, assuming the partitions' replies (ready_reply.svh and
# credit_reply.svh), and the partition is proved to give those replies under
# the rules. Every rule names the partition's outputs only through registers,
# so neither proof leans on the other in the same cycle.
ENGINE_PORTS="--top rse_engine --level engine --cut rse_partition --cut rse_axi_slave --reset rst_n --zero-start
  --probe sent0=u_datapath.g_link[0].u_link.sent --probe sent1=u_datapath.g_link[1].u_link.sent
  --probe sent2=u_datapath.g_link[2].u_link.sent --probe sent3=u_datapath.g_link[3].u_link.sent"

READY_PROOF="--top rse_partition $PARTITION_PORT --zero-start --probe maint_state=u_maint_ctrl.state
  --env $ENV/ready_reply.svh --env $ENV/maint_phase.svh"

# The room term of the credit control is left free, since no credit lemma
# depends on it, and the buffer otherwise stalls the solvers.
CREDIT_PROOF="--top rse_partition $PARTITION_PORT --zero-start --probe maint_state=u_maint_ctrl.state
  --probe owed=u_credit_ctrl.owed --probe p0_normal=p0_normal --probe reset_n=reset_n
  --open free_count=u_credit_ctrl.free_count --env $ENV/credit_reply.svh --env $ENV/credit_count.svh
  --given $ENV/maint_phase.svh --given $ENV/ready_reply.svh"

port_rules() {
  local begin engine ready credit
  begin=$(date +%s)
  engine=$(TRACE_RESET=8 TRACE_SHOW="" step link_rules prove 900 0 $ENGINE_PORTS --env "$ENV/link_rules.svh")
  ready=$(TRACE_RESET=8 TRACE_SHOW="" step ready_reply prove 600 0 $READY_PROOF)
  credit=$(TRACE_RESET=8 TRACE_SHOW="" step credit_reply induct 600 12 $CREDIT_PROOF)
  echo "engine $engine, mnt_ready $ready, credits $credit, $(elapsed "$begin")" > "$WORK/rules.part"
  mv "$WORK/rules.part" "$WORK/rules"

  # Each check must fail on a broken copy of the module it covers. PDR did
  # not find the engine's trace in six minutes, so a search stands in there.
  must_fail bad_link "bad insert_engine beats before mnt_ready" link_rules_bad search 600 40 \
    $ENGINE_PORTS --broken "$MUTANTS/beats_without_ready.patch" --env "$ENV/link_rules.svh"
  must_fail bad_ready "bad maint_ctrl drains without mnt_valid" ready_reply_bad prove 600 0 \
    $READY_PROOF --broken "$MUTANTS/drain_without_ask.patch"
  must_fail bad_credit "bad credit_ctrl owes six credits" credit_reply_bad induct 600 12 \
    $CREDIT_PROOF --broken "$MUTANTS/credit_one_extra.patch"
}

# Outcome of the port rules, once port_rules has written it. The wait is
# bounded, so that a block that died leaves the mutants UNDECIDED.
rules() {
  local waited=0
  while [[ ! -f $WORK/rules ]]; do
    if [[ $waited -ge 3600 ]]; then
      echo "not finished after $waited s"
      return
    fi
    sleep 5
    waited=$((waited + 5))
  done
  cat "$WORK/rules"
}

rules_proved() {
  [[ $(rules) == "engine PASS, mnt_ready PASS, credits PASS, "* ]]
}

# Outcome of the victim replies and path lemmas, once victim_expected has them
victims() {
  local waited=0
  while [[ ! -f $WORK/victims ]]; do
    if [[ $waited -ge 3600 ]]; then
      echo "not finished after $waited s"
      return
    fi
    sleep 5
    waited=$((waited + 5))
  done
  cat "$WORK/victims"
}

# ============================================================================
# Mutants
# ============================================================================

# ----------------------------------------------------------------------------
# 1 and 7: forwarding buffer entries 20 and 22
# ----------------------------------------------------------------------------
BUFFER_PROBES="--probe entry_valid=u_fwd_buffer.entry_valid --probe entry_drained=u_fwd_buffer.entry_drained
  --probe owed=u_credit_ctrl.owed --probe p0_normal=p0_normal --probe p0_read=p0_read --probe in_flight=in_flight
  --probe free_count=free_count --probe reset_n=reset_n"
ROOM_PROBES="$BUFFER_PROBES --probe entry_way=u_fwd_buffer.entry_way --probe entry_row=u_fwd_buffer.entry_row
  --probe p2_valid=p2_valid --probe p2_kind=p2_kind --probe p2_normal=p2_normal --probe stage_normal=stage_normal
  --probe p3_hit=u_score_pipe.p3_hit --probe p4_hit=u_score_pipe.p4_hit --probe p5_hit=u_score_pipe.p5_hit
  --probe l_hit=l_hit --probe maint_state=u_maint_ctrl.state"
UNIQUE_PROBES="--probe entry_valid=entry_valid --probe entry_drained=entry_drained --probe entry_way=entry_way
  --probe entry_row=entry_row"
BUFFER_UNIT="--top rse_fwd_buffer --param DEPTH=24 --reset-cycles 0 --probe entry_valid=entry_valid --zero-start
  --shared --env $ENV/buffer_upper.svh"

buffer_entries() {
  local begin exclusive unique room drained way
  begin=$(date +%s)
  exclusive=$(TRACE_RESET=8 TRACE_SHOW="" step buffer_exclusive prove 1200 0 --top rse_partition $PARTITION_PORT \
    $BUFFER_PROBES --zero-start --env "$ENV/buffer_exclusive.svh")
  unique=$(TRACE_RESET=0 TRACE_SHOW="" step buffer_unique induct_z3 300 1 --top rse_fwd_buffer --param DEPTH=24 \
    --reset-cycles 0 $UNIQUE_PROBES --zero-start --env "$ENV/buffer_unique.svh")

  # The credit count of the rules clears on the CLEAR write, so the partition
  # must be known to obey it there (maint_phase.svh), and the room lemmas count
  # credits as credit_count.svh does. Both are proved in port_rules.
  room=$(TRACE_RESET=8 TRACE_SHOW="" step buffer_room induct_z3 900 1 --top rse_partition $PARTITION_PORT \
    $ROOM_PROBES --zero-start --env "$ENV/buffer_room.svh" --given "$ENV/buffer_unique.svh" \
    --given "$ENV/buffer_exclusive.svh" --given "$ENV/credit_count.svh" --given "$ENV/maint_phase.svh" \
    --given "$ENV/ready_reply.svh")

  # The miters assume the room lemma, so they run only once it holds
  drained="not run"
  way="not run"
  if [[ $exclusive == PASS && $unique == PASS && $room == PASS ]]; then
    drained=$(TRACE_RESET=0 TRACE_SHOW="" step buffer_drained_unit prove 600 0 $BUFFER_UNIT \
      --patch "$MUTANTS/entry20_drained.patch")
    way=$(TRACE_RESET=0 TRACE_SHOW="" step buffer_way_unit prove 600 0 $BUFFER_UNIT \
      --patch "$MUTANTS/fwd_entry22_way.patch")
  fi

  # Entry 19 can be held, so the same mutants there must differ
  TRACE_RESET=0 must_fail bad_way "bad fwd_buffer entry 19 way inverted" buffer_way_bad search 600 30 $BUFFER_UNIT \
    --broken "$MUTANTS/fwd_entry19_way.patch" --patch "$MUTANTS/fwd_entry22_way.patch"
  TRACE_RESET=0 must_fail bad_drained "bad fwd_buffer entry 19 drain lost" buffer_drained_bad search 600 30 $BUFFER_UNIT \
    --broken "$MUTANTS/entry19_drained.patch" --patch "$MUTANTS/entry20_drained.patch"

  local reason="exclusive ops $exclusive, distinct rows $unique, room lemmas $room" verdict
  for key in 1 7; do
    verdict=UNDECIDED
    if [[ $exclusive == PASS && $unique == PASS && $room == PASS ]] && rules_proved; then
      if [[ $key == 1 && $way == PASS ]] || [[ $key == 7 && $drained == PASS ]]; then
        verdict=PROVED
      fi
    fi
    if [[ $key == 1 ]]; then
      record 1 "1 fwd_buffer g_entry[22].way_q[1] inverted" $verdict \
        "$reason, unit miter $way, port rules: $(rules), $(elapsed "$begin")"
    else
      record 7 "7 fwd_buffer entry_drained[20] set stuck 0" $verdict \
        "$reason, unit miter $drained, port rules: $(rules), $(elapsed "$begin")"
    fi
  done
}

# ----------------------------------------------------------------------------
# 2: maint_ctrl decide without state == READY
# ----------------------------------------------------------------------------
maint_decide() {
  local begin invariant unit probes
  begin=$(date +%s)
  probes="--probe p2_valid=p2_valid --probe p2_kind=p2_kind --probe maint_state=u_maint_ctrl.state --probe victim_pending=u_miss_unit.victim_pending"
  invariant=$(TRACE_RESET=8 TRACE_SHOW="" step maint_invariant prove 600 0 --top rse_partition $PARTITION_PORT $probes \
    --env "$ENV/maint_decide.svh" --zero-start)

  # The sequencer alone, compared in every cycle, under the first invariant
  unit=$(TRACE_RESET=0 TRACE_SHOW="" step maint_unit prove 300 0 --top rse_maint_ctrl --reset-cycles 0 \
    --probe state=state --zero-start --patch "$MUTANTS/maint_ready_term.patch" --env "$ENV/maint_ready.svh")
  if [[ $invariant == PASS && $unit == PASS ]] && rules_proved; then
    record 2 "2 maint_ctrl state == READY stuck 1" PROVED \
      "sequencer, invariant proved on the partition, port rules proved on the engine, $(elapsed "$begin")"
  else
    record 2 "2 maint_ctrl state == READY stuck 1" UNDECIDED \
      "invariant $invariant, unit miter $unit, port rules: $(rules), $(elapsed "$begin")"
  fi
}

# ----------------------------------------------------------------------------
# 3: insert_engine chain end without victim_expected
# ----------------------------------------------------------------------------
# The partition holds mnt_ready until the victim has passed (victim_reply.svh).
# On the engine, with that assumed and the port rules given, the victim path
# lemmas hold, and under them the chain never ends early in either copy.
VICTIM_REPLY="--top rse_partition $PARTITION_PORT --zero-start --probe maint_state=u_maint_ctrl.state
  --env $ENV/victim_reply.svh --given $ENV/maint_phase.svh --given $ENV/ready_reply.svh"
VICTIM_PROBES="--top rse_engine --level engine --cut rse_partition --cut rse_axi_slave --reset rst_n --zero-start
  --probe sent0=u_datapath.g_link[0].u_link.sent --probe sent1=u_datapath.g_link[1].u_link.sent
  --probe sent2=u_datapath.g_link[2].u_link.sent --probe sent3=u_datapath.g_link[3].u_link.sent
  --probe ie_state=u_insert_engine.state --probe op_part=u_insert_engine.op_part
  --probe mnt_ready_q=u_insert_engine.mnt_ready_q --probe victim_expected=u_insert_engine.victim_expected
  --probe victim_done=u_insert_engine.victim_done
  --probe site0_open=g_site[0].u_insert_site.open --probe site0_part=g_site[0].u_insert_site.open_part
  --probe site0_victim=g_site[0].u_insert_site.open_victim --probe site0_count=g_site[0].u_insert_site.beat_count
  --probe site1_open=g_site[1].u_insert_site.open --probe site1_part=g_site[1].u_insert_site.open_part
  --probe site1_victim=g_site[1].u_insert_site.open_victim --probe site1_count=g_site[1].u_insert_site.beat_count
  --probe site_valid=site_valid --probe site_victim=site_victim
  --probe queue_count=u_insert_engine.u_queue.beat_count --probe queue_index=u_insert_engine.u_queue.beat_index
  --probe queue_valid=u_insert_engine.u_queue.beat_valid --probe queue_victim=u_insert_engine.u_queue.beat_victim"
VICTIM_PATH="$VICTIM_PROBES --env $ENV/engine_victim.svh --env $ENV/victim_path.svh"

victim_expected() {
  local begin unit reply path miter
  begin=$(date +%s)
  unit=$(TRACE_RESET=0 TRACE_SHOW="mnt_ready,rsp_valid_q,site_valid,clearing" step victim_unit search 300 10 \
    --top rse_insert_engine --level engine --reset core_rst_n --reset pin_rst_n --zero-start --warm 24 \
    --stimulus "$ROOT/formal/stimulus/victim_response.json" \
    --patch "$MUTANTS/victim_expected.patch" --env "$ENV/insert_engine.svh")

  reply=$(TRACE_RESET=8 TRACE_SHOW="" step victim_reply prove 600 0 $VICTIM_REPLY)
  path=$(TRACE_RESET=8 TRACE_SHOW="" step victim_path prove 900 0 $VICTIM_PATH)
  echo "replies $reply, path $path" > "$WORK/victims.part"
  mv "$WORK/victims.part" "$WORK/victims"
  miter=$(TRACE_RESET=8 TRACE_SHOW="" step victim_miter prove 900 0 $VICTIM_PATH --shared \
    --patch "$MUTANTS/victim_expected.patch")

  # The broken copies are searched, the partition's from the end of its table
  # clear, because PDR took from 210 s to over 600 s on the partition and had
  # not found the engine's traces in three minutes.
  TRACE_RESET=0 must_fail bad_reply "bad miss_unit victim_done on the first beat" victim_reply_bad search 600 40 \
    $VICTIM_REPLY --warm 150 --broken "$MUTANTS/victim_first_beat.patch"
  must_fail bad_path "bad insert_engine victim_done a cycle late" victim_path_bad search 900 50 $VICTIM_PATH \
    --broken "$MUTANTS/victim_done_late.patch"
  must_fail bad_chain "bad insert_engine chain ends with mnt_ready high" victim_miter_bad search 900 50 $VICTIM_PATH \
    --shared --broken "$MUTANTS/chain_end_early.patch" --patch "$MUTANTS/victim_expected.patch"

  local unit_result="insert engine alone $unit"
  if [[ $unit == FAIL ]]; then
    unit_result="insert engine alone COUNTEREXAMPLE with mnt_ready low before the victim, see victim_unit.trace"
  fi
  local engine="victim replies $reply, victim path $path, miter $miter"
  if [[ $reply == PASS && $path == PASS && $miter == PASS ]] && rules_proved; then
    record 3 "3 insert_engine victim_expected stuck 0" PROVED \
      "inside the engine: $engine, port rules proved; $unit_result, $(elapsed "$begin")"
  else
    record 3 "3 insert_engine victim_expected stuck 0" UNDECIDED \
      "inside the engine: $engine, port rules: $(rules); $unit_result, $(elapsed "$begin")"
  fi
}

# ----------------------------------------------------------------------------
# 10: miss_unit miss_started with beat == 0 inverted
# ----------------------------------------------------------------------------
# The mutant keeps or drops the miss register differently only when a miss
# beat is taken in the cycle in which the partition obeys a CLEAR, which the
# engine never gives (clear_miss_beat.svh). The engine's proof of that rule
# assumes the partition's replies, among them the response and miss offer
# timing of miss_offer.svh, and the victim path lemmas of mutant 3. PDR did
# not converge on it in several minutes, while the lemmas of clear_path.svh
# make it 8-inductive.
MISS_OFFER="--top rse_partition $PARTITION_PORT --zero-start --probe maint_state=u_maint_ctrl.state
  --probe owed=u_credit_ctrl.owed --probe p0_normal=p0_normal --probe reset_n=reset_n
  --open free_count=u_credit_ctrl.free_count --env $ENV/miss_offer.svh
  --given $ENV/maint_phase.svh --given $ENV/ready_reply.svh --given $ENV/credit_count.svh"
CLEAR_PATH="$VICTIM_PROBES --probe outstanding0=u_datapath.g_link[0].u_link.outstanding
  --probe outstanding1=u_datapath.g_link[1].u_link.outstanding --probe outstanding2=u_datapath.g_link[2].u_link.outstanding
  --probe outstanding3=u_datapath.g_link[3].u_link.outstanding
  --probe site0_granted=g_site[0].u_insert_site.granted --probe site1_granted=g_site[1].u_insert_site.granted
  --probe miss_busy=u_insert_engine.u_queue.miss_busy --probe miss_grant=u_insert_engine.u_queue.miss_grant
  --probe answered0=u_datapath.g_link[0].u_link.answered --probe answered1=u_datapath.g_link[1].u_link.answered
  --probe answered2=u_datapath.g_link[2].u_link.answered --probe answered3=u_datapath.g_link[3].u_link.answered
  --probe credits0=u_datapath.g_link[0].u_link.credits --probe credits1=u_datapath.g_link[1].u_link.credits
  --probe credits2=u_datapath.g_link[2].u_link.credits --probe credits3=u_datapath.g_link[3].u_link.credits
  --probe credit_in0=u_datapath.g_link[0].u_link.credit_in --probe credit_in1=u_datapath.g_link[1].u_link.credit_in
  --probe credit_in2=u_datapath.g_link[2].u_link.credit_in --probe credit_in3=u_datapath.g_link[3].u_link.credit_in
  --env $ENV/engine_clear.svh --env $ENV/clear_path.svh --given $ENV/victim_path.svh"
CLEAR_MITER="--top rse_partition $PARTITION_PORT --zero-start --patch $MUTANTS/miss_started_beat0.patch"

clear_miss() {
  local begin miter offer engine
  begin=$(date +%s)
  miter=$(TRACE_RESET=8 TRACE_SHOW="" step clear_miter prove 600 0 $CLEAR_MITER --shared \
    --env "$ENV/clear_miss_beat.svh")
  offer=$(TRACE_RESET=8 TRACE_SHOW="" step miss_offer prove 600 0 $MISS_OFFER)
  engine=$(TRACE_RESET=8 TRACE_SHOW="" step engine_clear induct 900 8 $CLEAR_PATH)

  # Without the rule the mutant answers a miss differently. The search starts
  # from a simulated CLEAR write that meets a miss offer, because from the
  # state after the table clear bmc3 stalled in frame 9.
  TRACE_RESET=0 must_fail bad_clear "bad miss_started miter without the CLEAR rule" clear_miter_bad search 300 10 \
    $CLEAR_MITER --warm 160 --stimulus "$ROOT/formal/stimulus/clear_started_miss.json" \
    --env "$ENV/partition_running.svh"
  must_fail bad_clear_engine "bad config CLEAR with the insert engine busy" engine_clear_bad search 900 50 \
    $CLEAR_PATH --broken "$MUTANTS/clear_without_insert_idle.patch"

  local reason="miter $miter, miss offers $offer, CLEAR rule on the engine $engine"
  if [[ $miter == PASS && $offer == PASS && $engine == PASS && $(victims) == "replies PASS, path PASS" ]] \
     && rules_proved; then
    record 10 "10 miss_unit miss_started beat == 0 inverted" PROVED \
      "$reason, victim replies and path and port rules proved, $(elapsed "$begin")"
  else
    record 10 "10 miss_unit miss_started beat == 0 inverted" UNDECIDED \
      "$reason, victim $(victims), port rules: $(rules), $(elapsed "$begin")"
  fi
}

# ----------------------------------------------------------------------------
# 4: event_ingress window count bit 2
# ----------------------------------------------------------------------------
window_bit() {
  local begin miter grant
  begin=$(date +%s)
  miter=$(TRACE_RESET=8 TRACE_SHOW="" step window_miter prove 1200 0 --top rse_event_window --level engine \
    --extra "$ROOT/formal/harness/rse_event_window.sv" --reset rst_n \
    --patch "$MUTANTS/window_free_bit2.patch" --env "$ENV/event_grant.svh")
  grant=$(TRACE_RESET=8 TRACE_SHOW="" step link_grant prove 300 0 --top rse_partition_link --level engine \
    --reset rst_n --env "$ENV/link_grant.svh")
  if [[ $miter == PASS && $grant == PASS ]]; then
    record 4 "4 event_ingress window_avail[0] bit 2 stuck 0" PROVED "ingress and heads, grant rule proved on the link, $(elapsed "$begin")"
  else
    record 4 "4 event_ingress window_avail[0] bit 2 stuck 0" UNDECIDED "miter $miter, grant rule $grant, $(elapsed "$begin")"
  fi
}

# ----------------------------------------------------------------------------
# 5: age_timer interval of zero
# ----------------------------------------------------------------------------
age_interval() {
  local begin result
  begin=$(date +%s)
  result=$(TRACE_RESET=8 TRACE_SHOW="" step age_interval prove 300 0 --top rse_age_timer --level engine \
    --reset core_rst_n --patch "$MUTANTS/age_interval.patch")
  if [[ $result == PASS ]]; then
    record 5 "5 age_timer age_interval != 0 stuck 1" PROVED "unit alone, all inputs free, $(elapsed "$begin")"
  else
    record 5 "5 age_timer age_interval != 0 stuck 1" UNDECIDED "unit $result, $(elapsed "$begin")"
  fi
}

# ----------------------------------------------------------------------------
# 6: score_scale of score 3, bit 5
# ----------------------------------------------------------------------------
score_bit() {
  local begin result
  begin=$(date +%s)
  result=$(TRACE_RESET=8 TRACE_SHOW="reset_n,p2_normal,p2_kind,p2_hit" step score_pipe search 300 20 \
    --top rse_score_pipe --reset reset_n --zero-start --patch "$MUTANTS/score3_bit5.patch" \
    --env "$ENV/score_pipe.svh")
  if [[ $result == FAIL ]]; then
    record 6 "6 score_scale g_scale[3] sum[31] inverted" COUNTEREXAMPLE "score pipe, see score_pipe.trace, $(elapsed "$begin")"
  else
    record 6 "6 score_scale g_scale[3] sum[31] inverted" UNDECIDED "search $result, $(elapsed "$begin")"
  fi
}

# ----------------------------------------------------------------------------
# 8: miss_unit filter entry 7 clock enable
# ----------------------------------------------------------------------------
filter_enable() {
  local begin result
  begin=$(date +%s)
  result=$(TRACE_RESET=0 TRACE_SHOW="reset_n,miss_request,compare_key,remove_request,ins_ready" step miss_unit search 300 12 \
    --top rse_miss_unit --reset reset_n --zero-start --warm 40 \
    --stimulus "$ROOT/formal/stimulus/filter_seven_misses.json" \
    --patch "$MUTANTS/filter7_enable.patch" --env "$ENV/miss_unit.svh")
  if [[ $result == FAIL ]]; then
    record 8 "8 miss_unit g_filter[7].u_gate.enable inverted" COUNTEREXAMPLE "miss unit after seven queued misses, see miss_unit.trace, $(elapsed "$begin")"
  else
    record 8 "8 miss_unit g_filter[7].u_gate.enable inverted" UNDECIDED "search $result, $(elapsed "$begin")"
  fi
}

# ----------------------------------------------------------------------------
# 9: partition remove request without carry_valid[6]
# ----------------------------------------------------------------------------
remove_request() {
  local begin search kinds invariant miter probes stage6 inside
  begin=$(date +%s)
  # The search starts at frame 11, where the trace lies, because bmc3 did
  # not settle frame 10 in 900 s, even after signal correspondence.
  search=$(TRACE_RESET=0 TRACE_SHOW="req_valid,req_data[194:192],send,mnt_valid,ins_ready" step remove_valid search 900 11:40 \
    --top rse_partition $PARTITION_PORT --zero-start --warm 150 \
    --patch "$MUTANTS/remove_valid.patch" --observe "rsp_data[16:15]" --observe rsp_valid)

  # Inside the engine: no stray kind at the port outside reset, so none in stage 6
  kinds=$(TRACE_RESET=8 TRACE_SHOW="" step engine_kind prove 900 0 --top rse_engine --level engine \
    --cut rse_partition --cut rse_axi_slave --reset rst_n --zero-start --env "$ENV/engine_kind.svh")
  probes="--probe reset_n=reset_n --probe carry_kind=carry_kind --probe carry_valid=carry_valid"
  stage6="--top rse_partition --reset rst_n $probes --env $ENV/request_kind.svh --env $ENV/stage6_kind.svh --zero-start"
  invariant=$(TRACE_RESET=8 TRACE_SHOW="" step stage6_invariant prove 600 0 $stage6)
  miter=$(TRACE_RESET=8 TRACE_SHOW="" step stage6_miter prove 600 0 $stage6 --shared \
    --patch "$MUTANTS/remove_valid.patch")

  must_fail bad_kind "bad partition_link beats without req_valid" engine_kind_bad prove 900 0 --top rse_engine \
    --level engine --cut rse_partition --cut rse_axi_slave --reset rst_n --zero-start --env "$ENV/engine_kind.svh" \
    --broken "$MUTANTS/beat_without_valid.patch"
  must_fail bad_stage6 "bad partition removes on INSERT_B" stage6_miter_bad search 600 30 $stage6 --shared \
    --broken "$MUTANTS/remove_insert_b.patch" --patch "$MUTANTS/remove_valid.patch"

  inside=UNDECIDED
  if [[ $kinds == PASS && $invariant == PASS && $miter == PASS ]]; then
    inside=PROVED
  fi
  local engine="inside the engine $inside: kind rules $kinds, stage 6 invariant $invariant, miter $miter"
  if [[ $search == FAIL ]]; then
    record 9 "9 partition carry_valid[6] stuck 1" COUNTEREXAMPLE \
      "partition port, INSERT_A kind without req_valid, see remove_valid.trace; $engine, $(elapsed "$begin")"
  else
    record 9 "9 partition carry_valid[6] stuck 1" UNDECIDED "search $search; $engine, $(elapsed "$begin")"
  fi
}

# ----------------------------------------------------------------------------
# Known bad: the age interval ends one cycle early
# ----------------------------------------------------------------------------
known_bad() {
  local begin result
  begin=$(date +%s)
  result=$(TRACE_RESET=8 TRACE_SHOW="core_rst_n,age_interval" step known_bad prove 300 0 --top rse_age_timer --level engine \
    --reset core_rst_n --patch "$ROOT/tests/cases/formal_bad_mutant.patch")
  if [[ $result == FAIL ]]; then
    record bad "bad age_timer interval one cycle short" COUNTEREXAMPLE "as required, $(elapsed "$begin")"
  else
    record bad "bad age_timer interval one cycle short" "$result" "a counterexample was required, $(elapsed "$begin")"
  fi
}

# ============================================================================
# Run, longest blocks first
# ============================================================================
for block in port_rules buffer_entries remove_request victim_expected clear_miss window_bit known_bad age_interval \
             score_bit filter_enable maint_decide; do
  while [[ $(jobs -rp | wc -l) -ge $LANES ]]; do
    wait -n || true
  done
  "$block" &
done
wait

echo "Mutant                                           Result          Scope and reason"
cat "$WORK"/verdict.[0-9]* | sort -n
cat "$WORK"/verdict.bad "$WORK"/verdict.bad_*
echo "Wall time $(elapsed "$START"), work folder $WORK"

failed=0
proved=$(cat "$WORK"/status.[0-9]* | grep -c "^PROVED$" || true)
if [[ $proved -ne 10 ]]; then
  failed=1
fi
for bad in bad bad_link bad_ready bad_credit bad_way bad_drained bad_kind bad_stage6 bad_reply bad_path bad_chain \
           bad_clear bad_clear_engine; do
  if [[ $(cat "$WORK/status.$bad" 2> /dev/null) != COUNTEREXAMPLE ]]; then
    failed=1
  fi
done
exit $failed
