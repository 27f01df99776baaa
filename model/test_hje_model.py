# ============================================================================
# test_hje_model.py
# Tests of the reference model and its log check
# ============================================================================

from collections import Counter

import pytest

import hje_model as model
from hje_model import CMD_CLEAR, CMD_EVICT, CMD_RELOAD, Engine, JoinTuple, State


def make(partition, bucket, salt, rowid, flags=0):
    return JoinTuple(model.key_for(partition, bucket, salt), rowid, flags)


def check_engine(engine):
    return model.check_lines(engine.finish())


# ----------------------------------------------------------------------------
# Hash and formats
# ----------------------------------------------------------------------------
def test_hash_rows_are_independent_and_invertible():
    assert len(model._BASIS) == 16
    assert len(model._KERNEL) == 48
    keys = set()
    for partition, bucket, salt in [(0, 0, 0), (255, 255, 1), (6, 17, 0xDEADBEEF), (6, 17, 7)]:
        key = model.key_for(partition, bucket, salt)
        assert model.partition_of(key) == partition
        assert model.bucket_of(key) == bucket
        keys.add(key)
    assert len(keys) == 4
    first = 0x0123456789ABCDEF
    second = 0xFEDCBA9876543210
    assert model.key_hash(first ^ second) == model.key_hash(first) ^ model.key_hash(second)


def test_formats_follow_the_interface_bit_positions():
    item = JoinTuple(0x1122334455667788, 0xABCDEF012345, 0xBEEF)
    word = item.pack()
    assert word & model.KEY_MASK == 0x1122334455667788
    assert word >> 64 & model.ROWID_MASK == 0xABCDEF012345
    assert word >> 112 == 0xBEEF
    assert JoinTuple.unpack(word) == item

    result = model.Result(probe_rowid=1, build_rowid=2, probe_flags=3, build_flags=4)
    assert result.pack() == 1 | 2 << 48 | 3 << 96 | 4 << 112
    assert model.Result.unpack(result.pack()) == result


# ----------------------------------------------------------------------------
# Join and residency
# ----------------------------------------------------------------------------
def test_resident_probe_matches_every_earlier_build():
    engine = Engine()
    builds = [make(9, 40, salt, rowid=salt) for salt in range(3)]
    engine.accept(True, builds)
    engine.accept(False, [make(9, 40, 1, rowid=100), make(9, 40, 7, rowid=101)])
    assert engine.results == [model.Result.of(make(9, 40, 1, rowid=100), builds[1])]
    assert check_engine(engine) == []


def test_evict_and_reload_replay_diverted_probes():
    engine = Engine()
    build = make(12, 5, 0, rowid=1)
    engine.accept(True, [build])
    assert engine.command(CMD_EVICT, 12)
    assert engine.command(CMD_RELOAD, 12) is False
    part = engine.partitions[12]
    assert (part.state, part.epoch) == (State.EVICTING, 1)

    probes = [make(12, 5, 0, rowid=200 + index) for index in range(3)]
    engine.accept(False, probes)
    engine.settle()
    assert (part.state, part.epoch) == (State.SPILLED, 1)
    assert engine.results == []

    assert engine.command(CMD_RELOAD, 12)
    engine.settle()
    assert (part.state, part.epoch) == (State.RESIDENT, 2)
    assert sorted(result.probe_rowid for result in engine.results) == [200, 201, 202]
    assert check_engine(engine) == []


def test_stale_tag_is_diverted_then_replayed_once():
    engine = Engine()
    engine.accept(True, [make(3, 3, 0, rowid=1)])
    engine.accept(False, [make(3, 3, 0, rowid=2)], tags=[1])
    assert engine.results == []
    assert len(engine.partitions[3].probe_stream) == 1
    engine.settle()
    assert len(engine.results) == 1
    assert check_engine(engine) == []


def test_overflow_spills_the_arriving_partition_and_reload_overflow_purges():
    engine = Engine()
    occupants = [8 * local for local in range(1, 9)]
    engine.accept(True, [make(partition, 17, 0, rowid=partition) for partition in occupants[:4]])
    engine.accept(True, [make(partition, 17, 0, rowid=partition) for partition in occupants[4:]])
    engine.accept(True, [make(0, 17, 0, rowid=1000)])
    engine.settle()
    assert engine.partitions[0].state == State.SPILLED
    assert all(engine.partitions[partition].state == State.RESIDENT for partition in occupants)
    engine.accept(False, [make(0, 17, 0, rowid=2000)])

    assert engine.command(CMD_RELOAD, 0)
    engine.settle()
    assert (engine.partitions[0].state, engine.partitions[0].epoch) == (State.SPILLED, 1)
    assert engine.reload_overflow
    assert engine.overflow.bucket == 17
    assert sorted(engine.overflow.partitions) == occupants

    assert engine.command(CMD_EVICT, occupants[0])
    engine.settle()
    assert engine.command(CMD_RELOAD, 0)
    engine.settle()
    assert engine.partitions[0].state == State.RESIDENT
    assert [result.build_rowid for result in engine.results] == [1000]
    assert check_engine(engine) == []


# ----------------------------------------------------------------------------
# Reload in passes
# ----------------------------------------------------------------------------
def spill_nine_builds(engine, partition=5, bucket=9):
    """Nine builds of one key, a second key in the same bucket and a third in
    another bucket, all of one spilled partition."""
    nine = [make(partition, bucket, 0, rowid=rowid) for rowid in range(9)]
    engine.accept(True, nine[:4])
    engine.accept(True, nine[4:8])
    engine.accept(True, nine[8:])
    engine.settle()
    assert engine.partitions[partition].state == State.SPILLED
    others = [make(partition, bucket, 1, rowid=20), make(partition, bucket, 1, rowid=21),
              make(partition, bucket + 1, 2, rowid=22)]
    engine.accept(True, others)
    assert not engine.reloadable(partition)
    return nine, others


def first_pass(part):
    return Counter(item.rowid for item in part.build_stream[:8])


def probe_rows(engine, rowid):
    return Counter(result.build_rowid for result in engine.results if result.probe_rowid == rowid)


def test_nine_builds_of_one_key_reload_in_passes():
    engine = Engine(slots=8)
    nine, others = spill_nine_builds(engine)
    part = engine.partitions[5]
    probes = [make(5, 9, 0, rowid=100 + index) for index in range(3)]
    engine.accept(False, probes + [make(5, 9, 1, rowid=110)])
    engine.accept(False, [make(5, 10, 2, rowid=111)])
    assert len(part.probe_stream) == 5

    states = []
    assert engine.command(CMD_RELOAD, 5)
    while engine.step():
        if not states or states[-1] != part.state:
            states.append(part.state)
    assert states.count(State.PURGING) == 2
    assert (part.state, part.epoch) == (State.SPILLED, 1)
    assert not engine.reload_overflow

    for probe in probes:
        assert probe_rows(engine, probe.rowid) == Counter(range(9))
    assert probe_rows(engine, 110) == Counter([20, 21])
    assert probe_rows(engine, 111) == Counter([22])
    assert len(engine.results) == 3 * 9 + 3
    assert (part.probe_stream, part.replay_head) == ([], 0)
    assert all(slot is None for slot in engine.tables[5][9])
    assert check_engine(engine) == []


def test_probes_arriving_during_passes_stay_in_the_stream():
    engine = Engine(slots=8)
    spill_nine_builds(engine)
    part = engine.partitions[5]
    engine.accept(False, [make(5, 9, 0, rowid=100)])

    assert engine.command(CMD_RELOAD, 5)
    while part.state != State.PURGING:
        engine.step()
    engine.accept(False, [make(5, 9, 0, rowid=101)])
    engine.settle()
    assert part.state == State.SPILLED
    assert probe_rows(engine, 100) == Counter(range(9))
    assert probe_rows(engine, 101) == Counter()
    assert [probe.rowid for probe in part.probe_stream[part.replay_head:]] == [101]

    assert engine.command(CMD_RELOAD, 5)
    engine.settle()
    assert probe_rows(engine, 100) == Counter(range(9))
    assert probe_rows(engine, 101) == Counter(range(9))
    assert part.probe_stream == []
    assert check_engine(engine) == []


def test_later_pass_overflow_waits_for_an_eviction():
    engine = Engine()
    occupants = [8 * local + 3 for local in range(1, 9)]
    engine.accept(True, [make(partition, 40, 0, rowid=partition) for partition in occupants[:4]])
    engine.accept(True, [make(partition, 40, 0, rowid=partition) for partition in occupants[4:]])
    assert engine.command(CMD_EVICT, 3)
    engine.settle()
    nine = [make(3, 12, 0, rowid=1000 + index) for index in range(9)]
    engine.accept(True, nine[:4])
    engine.accept(True, nine[4:8])
    engine.accept(True, nine[8:] + [make(3, 40, 0, rowid=1100)])
    engine.accept(False, [make(3, 12, 0, rowid=2000), make(3, 40, 0, rowid=2001)])

    # Pass 1 ends at a bucket of its own tuples, pass 2 at bucket 40, and
    # pass 3 finds bucket 40 full at its first tuple.
    part = engine.partitions[3]
    assert engine.command(CMD_RELOAD, 3)
    engine.settle()
    assert part.state == State.RELOADING and part.waiting
    assert engine.reload_overflow and engine.overflow.bucket == 40
    assert sorted(engine.overflow.partitions) == occupants
    assert probe_rows(engine, 2000) == Counter(range(1000, 1009))
    assert probe_rows(engine, 2001) == Counter()
    assert engine.command(CMD_RELOAD, 3) is False
    assert model.check_lines(engine.finish(resolve=False)) == [
        "log ends with partition 3 RELOADING"]

    engine.log = engine.log[:-(model.PARTITIONS + 1)]
    assert engine.command(CMD_EVICT, occupants[0])
    engine.settle()
    assert (part.state, part.epoch) == (State.SPILLED, 1)
    assert probe_rows(engine, 2000) == Counter(range(1000, 1009))
    assert probe_rows(engine, 2001) == Counter([1100])
    assert part.probe_stream == []
    assert check_engine(engine) == []


def test_finish_evicts_an_occupant_while_a_reload_waits():
    engine = Engine()
    occupants = [8 * local + 3 for local in range(1, 9)]
    engine.accept(True, [make(partition, 40, 0, rowid=partition) for partition in occupants[:4]])
    engine.accept(True, [make(partition, 40, 0, rowid=partition) for partition in occupants[4:]])
    assert engine.command(CMD_EVICT, 3)
    engine.settle()
    nine = [make(3, 12, 0, rowid=1000 + index) for index in range(9)]
    engine.accept(True, nine[:4])
    engine.accept(True, nine[4:8])
    engine.accept(True, nine[8:] + [make(3, 40, 0, rowid=1100)])
    engine.accept(False, [make(3, 12, 0, rowid=2000)])
    assert engine.command(CMD_RELOAD, 3)
    engine.settle()
    assert engine.waiting_reload() is engine.partitions[3]

    lines = engine.finish()
    assert f"HJE CMD {CMD_EVICT} {occupants[0]} OK" in lines
    assert engine.partitions[3].state == State.SPILLED
    assert model.check_lines(lines) == []


@pytest.mark.parametrize("faults", [(), ("occupant_passes",)])
def test_pass_1_overflow_with_an_occupant_fails_with_the_report(faults):
    engine = Engine(faults=faults)
    engine.accept(True, [make(13, 40, salt, rowid=50 + salt) for salt in range(3)])
    assert engine.command(CMD_EVICT, 5)
    engine.settle()
    six = [make(5, 40, salt, rowid=salt) for salt in range(6)]
    engine.accept(True, six[:4])
    engine.accept(True, six[4:])
    engine.accept(False, [make(5, 40, salt, rowid=100 + salt) for salt in range(4)])
    engine.accept(False, [make(5, 40, salt, rowid=100 + salt) for salt in range(4, 6)])
    assert engine.reloadable(5)

    part = engine.partitions[5]
    assert engine.command(CMD_RELOAD, 5)
    engine.settle()
    assert (part.state, part.epoch) == (State.SPILLED, 1)
    if faults:
        # R4-4: passes started by another partition's tuples, and no report
        assert not engine.reload_overflow
        assert len(engine.results) == 6
        return
    assert engine.reload_overflow and engine.overflow.bucket == 40
    assert sorted(set(engine.overflow.partitions)) == [5, 13]
    assert engine.results == []
    assert all(slot is None or slot.partition == 13 for slot in engine.tables[5][40])

    assert engine.command(CMD_EVICT, 13)
    engine.settle()
    assert engine.command(CMD_RELOAD, 5)
    engine.settle()
    assert (part.state, part.epoch) == (State.RESIDENT, 2)
    for salt in range(6):
        assert probe_rows(engine, 100 + salt) == Counter([salt])
    assert check_engine(engine) == []


# F1: a read error after a pass replay ends the reload without the release
def test_read_error_in_a_later_pass_ends_the_reload():
    engine = Engine(slots=8)
    spill_nine_builds(engine)
    part = engine.partitions[5]
    engine.accept(False, [make(5, 9, 0, rowid=100)])
    engine.fail_read(5, after=8, later_pass=True)
    assert engine.command(CMD_RELOAD, 5)
    engine.settle()
    assert engine.axi_error
    assert (part.state, part.epoch) == (State.SPILLED, 1)
    assert not engine.busy()
    assert probe_rows(engine, 100) == first_pass(part)
    assert [probe.rowid for probe in part.probe_stream[part.replay_head:]] == [100]
    assert not any(engine.tables[5][9])

    assert engine.command(CMD_CLEAR)
    lines = engine.finish()
    assert model.check_lines(lines) == []
    without = [line for line in lines if line != "HJE AXIERR"]
    assert any("partial" in error for error in model.check_lines(without))


def test_read_error_in_a_pass_replay_ends_the_reload():
    engine = Engine(slots=8)
    spill_nine_builds(engine)
    part = engine.partitions[5]
    engine.accept(False, [make(5, 9, 0, rowid=100), make(5, 9, 0, rowid=101)])
    engine.fail_read(5, after=3, probes=True, persistent=True)
    assert engine.command(CMD_RELOAD, 5)
    engine.settle()
    assert engine.axi_error
    assert (part.state, part.epoch) == (State.SPILLED, 1)
    assert probe_rows(engine, 100) == Counter(range(9))
    assert probe_rows(engine, 101) == first_pass(part)
    assert part.replay_head == 0 and len(part.probe_stream) == 2
    assert engine.log.count("HJE AXIERR") == 1
    assert engine.command(CMD_CLEAR)
    assert check_engine(engine) == []


def test_read_error_then_reload_without_clear_repeats_pairs():
    engine = Engine(slots=8)
    spill_nine_builds(engine)
    engine.accept(False, [make(5, 9, 0, rowid=100)])
    engine.fail_read(5, after=8, later_pass=True)
    assert engine.command(CMD_RELOAD, 5)
    engine.settle()
    assert engine.command(CMD_RELOAD, 5)
    engine.settle()
    assert probe_rows(engine, 100)[0] == 2
    assert any("at most 1" in error for error in check_engine(engine))


def test_one_reload_is_served_in_a_slice_at_a_time():
    engine = Engine(slots=8)
    spill_nine_builds(engine)
    engine.accept(True, [make(13, 9, 0, rowid=50)])
    assert engine.command(CMD_EVICT, 13)
    engine.settle()
    engine.accept(False, [make(13, 9, 0, rowid=60), make(5, 9, 0, rowid=61)])

    assert engine.command(CMD_RELOAD, 5)
    assert engine.command(CMD_RELOAD, 13)
    owners = set()
    while engine.step():
        owners.add(engine.reload_owner[5])
        reloading = [number for number in (5, 13)
                     if engine.partitions[number].state in (State.RELOADING, State.PURGING)
                     and engine.partitions[number].reload_step not in ("queued", "")]
        assert len(reloading) <= 1
    assert owners >= {5, 13}
    assert engine.partitions[13].state == State.RESIDENT
    assert probe_rows(engine, 60) == Counter([50])
    assert probe_rows(engine, 61) == Counter(range(9))
    assert check_engine(engine) == []


def test_read_error_purges_and_retry_succeeds():
    engine = Engine()
    engine.accept(True, [make(21, bucket, 0, rowid=bucket) for bucket in range(4)])
    engine.command(CMD_EVICT, 21)
    engine.settle()
    engine.fail_read(21, after=2)
    engine.command(CMD_RELOAD, 21)
    engine.settle()
    assert engine.axi_error
    assert engine.partitions[21].state == State.SPILLED
    assert not any(any(row) for row in engine.tables[5])

    engine.command(CMD_RELOAD, 21)
    engine.settle()
    assert engine.partitions[21].state == State.RESIDENT
    engine.accept(False, [make(21, bucket, 0, rowid=100 + bucket) for bucket in range(4)])
    assert len(engine.results) == 4
    assert check_engine(engine) == []


def test_held_build_holds_later_tuples_of_its_slice():
    engine = Engine()
    engine.accept(True, [make(2, 1, 0, rowid=1), make(10, 1, 0, rowid=2)])
    engine.command(CMD_EVICT, 2)
    engine.settle()
    engine.command(CMD_RELOAD, 2)
    engine.accept(True, [make(2, 1, 5, rowid=3)])
    engine.accept(False, [make(10, 1, 0, rowid=4)])
    assert len(engine.held[2]) == 2
    assert engine.results == []
    engine.settle()
    assert not engine.held[2]
    assert [result.probe_rowid for result in engine.results] == [4]
    assert check_engine(engine) == []


def test_build_during_eviction_is_kept():
    engine = Engine()
    engine.command(CMD_EVICT, 30)
    engine.accept(True, [make(30, 2, 0, rowid=1)])
    engine.settle()
    engine.command(CMD_RELOAD, 30)
    engine.settle()
    engine.accept(False, [make(30, 2, 0, rowid=2)])
    assert len(engine.results) == 1
    assert check_engine(engine) == []


def test_later_build_may_or_may_not_match_a_waiting_probe():
    engine = Engine()
    engine.command(CMD_EVICT, 44)
    engine.settle()
    engine.accept(False, [make(44, 8, 0, rowid=1)])
    engine.accept(True, [make(44, 8, 0, rowid=2)])
    engine.command(CMD_RELOAD, 44)
    engine.settle()
    assert len(engine.results) == 1
    lines = engine.finish()
    assert model.check_lines(lines) == []

    without = [line for line in lines if not line.startswith("HJE RES")]
    assert model.check_lines(without) == []

    twice = lines + []
    result = next(line for line in lines if line.startswith("HJE RES"))
    twice.insert(twice.index(result), result)
    assert any("at most 1" in error for error in model.check_lines(twice))


# ----------------------------------------------------------------------------
# The checks catch wrong models
# ----------------------------------------------------------------------------
def scenario_paused_replay(engine):
    engine.accept(True, [make(7, 7, 0, rowid=1)])
    engine.command(CMD_EVICT, 7)
    engine.settle()
    for index in range(8):
        engine.accept(False, [make(7, 7, 0, rowid=100 + index)])
    engine.command(CMD_RELOAD, 7)
    while engine.partitions[7].state != State.RESIDENT:
        engine.step()
    engine.step()
    engine.step()
    engine.command(CMD_EVICT, 7)
    engine.settle()
    engine.command(CMD_RELOAD, 7)


def scenario_stale_tag(engine):
    engine.accept(True, [make(3, 3, 0, rowid=1)])
    engine.accept(False, [make(3, 3, 0, rowid=2)], tags=[3])


def scenario_build_while_evicting(engine):
    engine.command(CMD_EVICT, 30)
    engine.accept(True, [make(30, 2, 0, rowid=1)])
    engine.settle()
    engine.command(CMD_RELOAD, 30)
    engine.settle()
    engine.accept(False, [make(30, 2, 0, rowid=2)])


def scenario_passes(engine):
    spill_nine_builds(engine)
    engine.accept(False, [make(5, 9, 0, rowid=100), make(5, 10, 2, rowid=101)])
    engine.command(CMD_RELOAD, 5)


def scenario_probe_during_passes(engine):
    spill_nine_builds(engine)
    engine.command(CMD_RELOAD, 5)
    while engine.partitions[5].state != State.PURGING:
        engine.step()
    engine.accept(False, [make(5, 9, 0, rowid=100)])


def scenario_persistent_later_error(engine):
    spill_nine_builds(engine)
    engine.accept(False, [make(5, 9, 0, rowid=100)])
    engine.fail_read(5, after=8, later_pass=True, persistent=True)
    engine.command(CMD_RELOAD, 5)


@pytest.mark.parametrize("fault, scenario, symptom", [
    ("rewind_replay", scenario_paused_replay, "at most"),
    ("match_stale", scenario_stale_tag, "at most"),
    ("late_truncate", scenario_build_while_evicting, "required"),
    ("release_early", scenario_passes, "partial"),
    ("no_probe_limit", scenario_probe_during_passes, "partial"),
    ("later_error_retried", scenario_persistent_later_error, "RELOADING"),
])
def test_check_detects_wrong_model(fault, scenario, symptom):
    good = Engine()
    scenario(good)
    assert check_engine(good) == []

    bad = Engine(faults=[fault])
    scenario(bad)
    errors = check_engine(bad)
    assert any(symptom in error for error in errors), errors


# ----------------------------------------------------------------------------
# Log reading
# ----------------------------------------------------------------------------
def test_log_must_end_and_parse():
    engine = Engine()
    engine.accept(True, [make(1, 1, 0, rowid=1)])
    lines = engine.finish()
    assert model.check_lines(lines[:-1]) == ["log has no END line"]
    with pytest.raises(model.LogError):
        model.parse_log(lines[:1] + ["HJE IN 1 g 00"])
    with pytest.raises(model.LogError):
        model.parse_log(lines[:1] + ["HJE BEAT 1"])


def test_clear_and_reset_bound_the_pairs():
    engine = Engine()
    engine.accept(True, [make(1, 1, 0, rowid=1)])
    assert engine.command(CMD_CLEAR)
    engine.accept(False, [make(1, 1, 0, rowid=2)])
    assert engine.results == []
    lines = engine.finish()
    forged = model.Result(2, 1, 0, 0).pack()
    assert model.check_lines(lines[:-1] + [f"HJE RES 1 {forged:032x}", "HJE END"])

    engine = Engine()
    engine.accept(True, [make(1, 1, 0, rowid=1)])
    engine.accept(False, [make(1, 1, 0, rowid=2)])
    lines = [line for line in engine.log if not line.startswith("HJE RES")]
    assert model.check_lines(lines + ["HJE RESET", "HJE END"]) == []
    assert model.check_lines(lines + ["HJE STATE 1 0 0", "HJE END"])


def test_log_ending_in_a_reload_fails():
    engine = Engine()
    engine.accept(True, [make(1, 1, 0, rowid=1)])
    lines = engine.finish()[:-1]
    assert model.check_lines(lines + ["HJE END"]) == []
    assert model.check_lines(lines + ["HJE STATE 9 3 1", "HJE END"]) == [
        "log ends with partition 9 RELOADING"]
    assert model.check_lines(lines + ["HJE STATE 9 4 1", "HJE END"]) == [
        "log ends with partition 9 PURGING"]
    assert model.check_lines(lines + ["HJE STATE 9 3 1", "HJE CMD 3 0 OK", "HJE END"]) == []
    with pytest.raises(model.LogError):
        model.parse_log(["HJE AXIERR 1"])


def test_axi_error_allows_any_subset_but_no_repeat():
    engine = Engine()
    engine.accept(True, [make(1, 1, 0, rowid=1), make(1, 1, 0, rowid=2)])
    engine.accept(False, [make(1, 1, 0, rowid=3)])
    lines = [line for line in engine.finish() if not line.startswith("HJE RES")]
    result = model.Result(3, 1, 0, 0).pack()
    partial = lines[:-1] + [f"HJE RES 1 {result:032x}", "HJE END"]
    assert model.check_lines(partial)
    assert model.check_lines(["HJE AXIERR"] + partial) == []
    twice = partial[:-1] + [f"HJE RES 1 {result:032x}", "HJE END"]
    assert any("at most 1" in error for error in model.check_lines(["HJE AXIERR"] + twice))
