# ==============================================================
#  test_mutant_proofs.py  Proofs that surviving mutants change no port
# ==============================================================

import pathlib
import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
SCRIPT = ROOT / "tests" / "proofs" / "scrubber_decode.ys"
SLICE_SCRIPT = ROOT / "tests" / "proofs" / "maintenance_tag_bit.ys"
OBSERVERS = ROOT / "tests" / "proofs" / "maintenance_tag_bit_observers.sv"
EXECUTE_TAG_BIT = ROOT / "tests" / "cases" / "maintenance_execute_tag_bit.patch"

# Signals of the mutated decoder of word 3 and the flags it drives; they differ by design
BLACKLIST = ["g_decode[3].u_decode.low_decode", "g_decode[3].u_decode.check_match", "g_decode[3].u_decode.data_match",
             "g_decode[3].u_decode.corrected", "g_decode[3].u_decode.uncorrectable", "corrected", "broken"]

# The kit's clock gate with its latch, which formalff -declockgate turns into an enable
CLOCK_GATE_LATCH = """module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def replace_once(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


# The scrubber with the decode constant of low_decode[value] changed to constant in word 3 alone
def gate_sources(value, constant):
    decoder = (RTL / "l2c_ecc_data_decode.sv").read_text()
    decoder = replace_once(decoder, "module l2c_ecc_data_decode", "module l2c_ecc_data_decode_mutant")
    decoder = replace_once(decoder, "  parameter bit ODD_WORD = 0\n", "  parameter bit ODD_WORD = 0,\n  parameter bit MUTANT = 0\n")
    decoder = replace_once(decoder, "syndrome[3:0] == 4'(value);",
                           f"syndrome[3:0] == 4'((MUTANT && value == {value}) ? {constant} : value);")
    scrubber = (RTL / "l2c_scrubber.sv").read_text()
    scrubber = replace_once(scrubber, "module l2c_scrubber", "module l2c_scrubber_mutant")
    scrubber = replace_once(scrubber, "    l2c_ecc_data_decode #(", "    l2c_ecc_data_decode_mutant #(")
    scrubber = replace_once(scrubber, "      .ODD_WORD (word % 2)\n", "      .ODD_WORD (word % 2),\n      .MUTANT   (word == 3)\n")
    return decoder + scrubber


def prove(work, value, constant):
    assert shutil.which("yosys"), "yosys not found"
    (work / "gate.sv").write_text(gate_sources(value, constant))
    (work / "blacklist.txt").write_text("\n".join(BLACKLIST) + "\n")
    (work / "clock_gate_latch.v").write_text(CLOCK_GATE_LATCH)
    (work / "proof.ys").write_text(SCRIPT.read_text().replace("RTL/", f"{RTL}/"))
    result = subprocess.run(["yosys", "-q", "-l", "proof.log", "proof.ys"], cwd=work, capture_output=True, text=True,
                            timeout=600)
    log = (work / "proof.log").read_text()
    base = "SAT proof finished - no model found: SUCCESS!" in log
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    assert base and counts, log[-3000:]
    return result.returncode, int(counts.group(1)), int(counts.group(2))


# Sign-off mutant 13: low_decode[8] of the scrubber's word 3 compares with 9. Every nonzero
# syndrome still gives a corrected or an uncorrectable word, and the scrubber asks for the
# same row check for both.
def test_decode_constant_of_word_three_changes_no_output(tmp_path):
    code, proven, unproven = prove(tmp_path, 8, 9)
    assert code == 0 and proven > 1000 and unproven == 0


# A decode constant that makes a clean row look corrected must not be proved
def test_proof_fails_on_a_decode_that_flags_clean_rows(tmp_path):
    code, proven, unproven = prove(tmp_path, 1, 0)
    assert code != 0 and unproven > 0


# --------------------------------------------------------------
#  Queued tag bit of the maintenance queue (sign-off mutant 22)
# --------------------------------------------------------------

# Bit 29 of a lookup is tag bit 11. The raw bit of each register that may hold
# it differs by design, as do the hit registers of a lookup that holds it; the
# observers stand in for them.
# Tag bit 11 is bit 29 of a lookup record of 49 bits, and bit 69 of a stage record
LOOKUP_BITS = 49
SLICE_BLACKLIST = [f"u_maintenance.entry_q[{29 + LOOKUP_BITS * entry}]" for entry in range(4)]
SLICE_BLACKLIST += ["u_maintenance.execute_lookup_q[29]", "u_maintenance.tag_lookup_q[29]", "u_arbiter.lookup[29]",
                    "u_tag_checker.lookup_q[29]", f"u_tag_checker.lookup_q[{29 + LOOKUP_BITS}]",
                    "u_datapath.read_stage_q[69]", "u_datapath.execute_stage_q[69]",
                    "u_error_log.data_log_address_q[19]", "u_error_log.tag_log_address_q[19]"]
for pipe in ("u_tag_main", "u_tag_checker.u_tag_copy"):
    SLICE_BLACKLIST += [f"{pipe}.result_lookup_q[29]", f"{pipe}.hit_onehot_q", f"{pipe}.hit_way_q", f"{pipe}.poison_hit_q"]

QUEUE_SELECT = """    end else if (tag_push_q) begin
      pushed = tag_lookup_q;
    end else if (evict_push) begin
      pushed = evict_lookup;
    end else begin
      pushed = scrub_lookup;
    end
"""

# Output bit 29 of the select that follows 'pushed = tag_lookup_q;' stuck at 1
QUEUE_SELECT_MUTANT = """    end else begin
      if (tag_push_q) begin
        pushed = tag_lookup_q;
      end else if (evict_push) begin
        pushed = evict_lookup;
      end else begin
        pushed = scrub_lookup;
      end
      pushed[29] = 1'b1;
    end
"""


def mutant_22():
    return replace_once((RTL / "l2c_maintenance.sv").read_text(), QUEUE_SELECT, QUEUE_SELECT_MUTANT)


def patched_maintenance(patch, work):
    copy = work / "patched"
    (copy / "rtl").mkdir(parents=True)
    shutil.copy(RTL / "l2c_maintenance.sv", copy / "rtl")
    assert shutil.which("patch"), "patch not found"
    result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(patch)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return (copy / "rtl" / "l2c_maintenance.sv").read_text()


# The whole slice with the given maintenance queue in place of its own
def mutant_slice(maintenance):
    maintenance = replace_once(maintenance, "module l2c_maintenance", "module l2c_maintenance_mutant")
    top = (RTL / "l2c_slice.sv").read_text()
    top = replace_once(top, "module l2c_slice", "module l2c_slice_mutant")
    top = replace_once(top, "  l2c_maintenance u_maintenance", "  l2c_maintenance_mutant u_maintenance")
    return maintenance + top


def prove_slice(work, maintenance):
    assert shutil.which("yosys"), "yosys not found"
    work.mkdir(parents=True, exist_ok=True)
    (work / "gate.sv").write_text(mutant_slice(maintenance))
    (work / "blacklist.txt").write_text("\n".join(SLICE_BLACKLIST) + "\n")
    (work / "clock_gate_latch.v").write_text(CLOCK_GATE_LATCH)
    shutil.copy(OBSERVERS, work / "observers.sv")
    script = SLICE_SCRIPT.read_text().replace("RTL/", f"{RTL}/").replace("MODELS/", f"{ROOT / 'tb' / 'models'}/")
    (work / "proof.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", "proof.log", "proof.ys"], cwd=work, capture_output=True, text=True,
                            timeout=1200)
    log = (work / "proof.log").read_text()
    base = "SAT proof finished - no model found: SUCCESS!" in log
    counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    unproven = re.findall(r"Unproven \$equiv \S+: (\S+)", log)
    return result.returncode, base, counts, unproven, log


# Both slice proofs run side by side; each takes a few minutes
@pytest.fixture(scope="module")
def slice_proofs(tmp_path_factory):
    work = tmp_path_factory.mktemp("slice")
    with ThreadPoolExecutor(max_workers=2) as pool:
        mutant = pool.submit(prove_slice, work / "mutant_22", mutant_22())
        execute = pool.submit(prove_slice, work / "execute_tag_bit", patched_maintenance(EXECUTE_TAG_BIT, work))
        return {"mutant_22": mutant.result(), "execute_tag_bit": execute.result()}


# Sign-off mutant 22: tag bit 11 of every request that the queue takes from the tag pipeline,
# the error log or the scrubber is set. Those are tag checks and row checks, which read their
# tags from the tag entries and log tag errors with tag bits 0, so no port of the slice and no
# macro pin differs.
def test_queued_tag_bit_changes_no_port(slice_proofs):
    code, base, counts, unproven, log = slice_proofs["mutant_22"]
    assert base, log[-3000:]
    assert "Proof for induction step holds" in log and counts, log[-3000:]
    proven, left = (int(count) for count in counts[-1])
    assert code == 0 and proven > 10000 and left == 0 and not unproven, log[-3000:]


# The same bit set on the line drops that stage E queues, whose tags are compared, must not be proved
def test_proof_fails_on_the_tag_bit_of_line_drops(slice_proofs):
    code, base, counts, unproven, log = slice_proofs["execute_tag_bit"]
    assert base and counts, log[-3000:]
    assert code != 0 and int(counts[-1][1]) > 0, log[-3000:]
    assert any("entry_shown" in name for name in unproven), unproven


# --------------------------------------------------------------
#  Reset of the checker's delayed drop flag (sign-off mutant 97)
# --------------------------------------------------------------

CHECKER_SCRIPT = ROOT / "tests" / "proofs" / "checker_drop_reset.ys"
CHECKER_TRACE = ROOT / "tests" / "proofs" / "checker_drop_reset_trace.ys"
CHECKER_OBSERVERS = ROOT / "tests" / "proofs" / "checker_drop_reset_observers.sv"

# The delayed flag differs only while the delayed lookup is invalid. The copy's
# outcome, park mask and LRU bits loaded from that lookup differ too, and are
# read only under their valid flags; the observers stand in for them.
CHECKER_BLACKLIST = ["drop_pending_q[1]", "u_tag_copy.result_outcome_q", "u_tag_copy.result_park_q",
                     "u_tag_copy.lru_write_bits_q"]

DROP_RESET = "      drop_pending_q[1] <= 1'b0;\n"
DROP_SHIFT = "      drop_pending_q[1] <= drop_pending_q[0];\n"
DROP_SHOWN = "assign drop_pending_shown = drop_pending & lookup_q[1].valid;"


# Mutant 97, and with held set, the same flag kept at 1 until the next reset
def mutant_checker(held):
    checker = (RTL / "l2c_tag_checker.sv").read_text()
    checker = replace_once(checker, "module l2c_tag_checker", "module l2c_tag_checker_mutant")
    checker = replace_once(checker, DROP_RESET, "      drop_pending_q[1] <= 1'b1;\n")
    if held:
        checker = replace_once(checker, DROP_SHIFT, "      drop_pending_q[1] <= drop_pending_q[0] | drop_pending_q[1];\n")
    return checker


def run_checker_script(work, script, checker, observers):
    assert shutil.which("yosys"), "yosys not found"
    work.mkdir(parents=True, exist_ok=True)
    (work / "gate.sv").write_text(checker)
    (work / "observers.sv").write_text(observers)
    (work / "blacklist.txt").write_text("\n".join(CHECKER_BLACKLIST) + "\n")
    (work / "run.ys").write_text(script.read_text().replace("RTL/", f"{RTL}/"))
    result = subprocess.run(["yosys", "-q", "-l", "run.log", "run.ys"], cwd=work, capture_output=True, text=True,
                            timeout=600)
    log = (work / "run.log").read_text()
    return result.returncode, log


def proof_result(code, log):
    base = "SAT proof finished - no model found: SUCCESS!" in log
    counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    unproven = re.findall(r"Unproven \$equiv \S+: (\S+)", log)
    return code, base, counts, unproven, log


# Steps of a SAT trace at which the two checkers drive fault_lockstep apart
def fault_steps(log):
    values = {}
    for step, side, value in re.findall(r"^\s+(\d+) \\(gold|gate)_fault_lockstep\s+(\d+)", log, re.MULTILINE):
        values.setdefault(int(step), {})[side] = value
    return [step for step, pair in values.items() if pair.get("gold") != pair.get("gate")]


# The four runs take under a minute each and run side by side
@pytest.fixture(scope="module")
def checker_proofs(tmp_path_factory):
    work = tmp_path_factory.mktemp("checker")
    observers = CHECKER_OBSERVERS.read_text()
    flag_alone = replace_once(observers, DROP_SHOWN, "assign drop_pending_shown = drop_pending;")
    runs = {"mutant_97": (CHECKER_SCRIPT, mutant_checker(False), observers),
            "flag_alone": (CHECKER_SCRIPT, mutant_checker(False), flag_alone),
            "held": (CHECKER_SCRIPT, mutant_checker(True), observers),
            "held_trace": (CHECKER_TRACE, mutant_checker(True), observers)}
    with ThreadPoolExecutor(max_workers=4) as pool:
        futures = {name: pool.submit(run_checker_script, work / name, *run) for name, run in runs.items()}
        return {name: future.result() for name, future in futures.items()}


# Sign-off mutant 97: the checker's delayed drop flag resets to 1. The delayed
# lookup resets invalid in the same edge, so the flag's only reader, the copy's
# replay decision, feeds registers that are read only for a valid lookup, and
# fault_lockstep and every other register of the checker are unchanged.
def test_drop_flag_reset_value_changes_no_output(checker_proofs):
    code, base, counts, unproven, log = proof_result(*checker_proofs["mutant_97"])
    assert base, log[-3000:]
    assert "Proof for induction step holds" in log and counts, log[-3000:]
    proven, left = (int(count) for count in counts[-1])
    assert code == 0 and proven > 2000 and left == 0 and not unproven, log[-3000:]


# An observer that shows the raw flag must be refuted by the base case, which
# shows that the base case takes a reset edge
def test_base_case_sees_the_reset_value(checker_proofs):
    code, log = checker_proofs["flag_alone"]
    assert code != 0 and "SAT proof finished - model found: FAIL!" in log, log[-3000:]
    assert "Proving induction step" not in log, log[-3000:]


# The flag held at 1 after a reset turns the copy's lookups into replays. A
# trace must show fault_lockstep apart, and the proof must fail.
def test_proof_fails_on_a_drop_flag_held_at_one(checker_proofs):
    code, log = checker_proofs["held_trace"]
    assert code == 0 and "SAT proof finished - model found: FAIL!" in log, log[-3000:]
    assert fault_steps(log), log[-3000:]
    code, base, counts, unproven, log = proof_result(*checker_proofs["held"])
    assert base and counts, log[-3000:]
    assert code != 0 and int(counts[-1][1]) > 0, log[-3000:]
    assert any("drop_pending_shown" in name for name in unproven), unproven
