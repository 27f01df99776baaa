#!/usr/bin/env python3
# ============================================================================
# hje_model.py
# Reference model of join results and residency
# ============================================================================

import enum
import sys
from collections import Counter, defaultdict, deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
SLOTS = 8
LANES = 4
SLICES = 8
PARTITIONS = 256
LOCAL_PARTITIONS = PARTITIONS // SLICES
BUCKETS = 256
EPOCHS = 4

KEY_MASK = (1 << 64) - 1
ROWID_MASK = (1 << 48) - 1
FLAGS_MASK = (1 << 16) - 1
WORD_MASK = (1 << 128) - 1

# Interface Specification, section 3.3
HASH_ROWS = (
    0x037E4E0B22081579,
    0x22BF6BDB8BBB6384,
    0x0C39864A065E186B,
    0x240A72CDEBB82F76,
    0x6A36FD30FB306369,
    0xE982C299B4C4DE15,
    0x51BECDEA148B3E14,
    0xE16799F0AD51A932,
    0x8E74294032A9937F,
    0xBB2DA0F0910ECDCE,
    0x2021ADB1A4152FA9,
    0x2E0153B19CEED82C,
    0xFD6945A4C4C2F89C,
    0x7B35E896F4A81AC3,
    0x2F7F232633B0711F,
    0xFACFC8516390EF2F,
)

CMD_EVICT = 1
CMD_RELOAD = 2
CMD_CLEAR = 3

# Deliberate faults, used to show that the checks catch them
FAULTS = frozenset({
    "rewind_replay",
    "match_stale",
    "late_truncate",
    "release_early",
    "no_probe_limit",
    "later_error_retried",
    "occupant_passes",
})


class State(enum.IntEnum):
    RESIDENT = 0
    EVICTING = 1
    SPILLED = 2
    RELOADING = 3
    PURGING = 4


BUSY_STATES = (State.EVICTING, State.RELOADING, State.PURGING)


# ----------------------------------------------------------------------------
# Hash, partition, bucket and slice
# ----------------------------------------------------------------------------
def key_hash(key):
    value = 0
    for index, row in enumerate(HASH_ROWS):
        value |= ((key & row).bit_count() & 1) << index
    return value


def partition_of(key):
    return key_hash(key) & 0xFF


def bucket_of(key):
    return key_hash(key) >> 8


def slice_of(partition):
    return partition & (SLICES - 1)


def local_of(partition):
    return partition >> 3


def _hash_basis():
    # Echelon basis over GF(2), keyed by its pivot bit, and the key
    # bits that add nothing to it
    basis = {}
    free_bits = []
    for bit in range(64):
        key = 1 << bit
        value = key_hash(key)
        for pivot in sorted(basis, reverse=True):
            if value >> pivot & 1:
                value ^= basis[pivot][0]
                key ^= basis[pivot][1]
        if value:
            basis[value.bit_length() - 1] = (value, key)
        else:
            free_bits.append(bit)
    return basis, free_bits


_BASIS, _FREE_BITS = _hash_basis()


def hash_preimage(value):
    key = 0
    for pivot in sorted(_BASIS, reverse=True):
        if value >> pivot & 1:
            value ^= _BASIS[pivot][0]
            key ^= _BASIS[pivot][1]
    if value:
        raise ValueError("hash value outside the span of the rows")
    return key


# Keys that hash to zero, one for each bit of a salt
_KERNEL = [1 << bit ^ hash_preimage(key_hash(1 << bit)) for bit in _FREE_BITS]


def key_for(partition, bucket, salt=0):
    """A key of the given partition and bucket. Distinct salts give distinct keys."""
    if not 0 <= salt < 1 << len(_KERNEL):
        raise ValueError("salt out of range")
    key = hash_preimage(bucket << 8 | partition)
    for index, kernel in enumerate(_KERNEL):
        if salt >> index & 1:
            key ^= kernel
    return key


# ----------------------------------------------------------------------------
# Tuple and result formats
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class JoinTuple:
    key: int
    rowid: int
    flags: int = 0

    @property
    def partition(self):
        return partition_of(self.key)

    @property
    def bucket(self):
        return bucket_of(self.key)

    @property
    def identity(self):
        return (self.rowid, self.flags)

    def pack(self):
        return self.key | self.rowid << 64 | self.flags << 112

    @classmethod
    def unpack(cls, word):
        return cls(word & KEY_MASK, word >> 64 & ROWID_MASK, word >> 112 & FLAGS_MASK)


@dataclass(frozen=True)
class Result:
    probe_rowid: int
    build_rowid: int
    probe_flags: int
    build_flags: int

    @classmethod
    def of(cls, probe, build):
        return cls(probe.rowid, build.rowid, probe.flags, build.flags)

    @property
    def probe_identity(self):
        return (self.probe_rowid, self.probe_flags)

    @property
    def build_identity(self):
        return (self.build_rowid, self.build_flags)

    def pack(self):
        return (self.probe_rowid
                | self.build_rowid << 48
                | self.probe_flags << 96
                | self.build_flags << 112)

    @classmethod
    def unpack(cls, word):
        return cls(word & ROWID_MASK,
                   word >> 48 & ROWID_MASK,
                   word >> 96 & FLAGS_MASK,
                   word >> 112 & FLAGS_MASK)


def pack_lanes(words):
    keep = 0
    data = 0
    for lane, word in enumerate(words):
        if word is not None:
            keep |= 1 << lane
            data |= word << 128 * lane
    return keep, data


def unpack_lanes(keep, data):
    return [data >> 128 * lane & WORD_MASK for lane in range(LANES) if keep >> lane & 1]


# ----------------------------------------------------------------------------
# Engine at transaction level
# ----------------------------------------------------------------------------
@dataclass
class Partition:
    number: int
    state: State = State.RESIDENT
    epoch: int = 0
    build_stream: list = field(default_factory=list)
    probe_stream: list = field(default_factory=list)
    replay_head: int = 0
    scan_bucket: int = 0
    reload_inserted: list = field(default_factory=list)
    truncate_pending: bool = False
    overflow_pending: JoinTuple | None = None

    # Reload in passes (Design Specification, section 4.1, R4, R7 and R8)
    reload_step: str = ""
    reload_next: int = 0
    pass_start: int = 0
    probe_limit: int = 0
    pass_next: int = 0
    pass_probes_read: int = 0
    waiting: bool = False


@dataclass
class Overflow:
    slice: int
    bucket: int
    partitions: list
    mask: int


class Engine:
    """Slice decisions, background work and commands in one total order.

    The caller chooses the order: accept() decides tuples at once unless a
    build is held, step() does one unit of background work in each slice,
    and command() stands for a CMD write. Beats, results, commands and
    resets are also written to self.log in the transaction log format
    (Design Specification, section 11.2). CTRL.ENABLE and the AXI timing are
    not modelled.
    """

    def __init__(self, slots=SLOTS, faults=()):
        unknown = set(faults) - FAULTS
        if unknown:
            raise ValueError(f"unknown faults: {sorted(unknown)}")
        if not 4 <= slots <= 8:
            raise ValueError("SLOTS must be 4 to 8")
        self.slots = slots
        self.faults = frozenset(faults)
        self.log = []
        self.results = []
        self._reset_state()

    def _reset_state(self):
        self.partitions = [Partition(number) for number in range(PARTITIONS)]
        self.tables = [[[None] * self.slots for _ in range(BUCKETS)] for _ in range(SLICES)]
        self.held = [deque() for _ in range(SLICES)]
        self.turn = [0] * SLICES
        self.reload_owner = [None] * SLICES
        self.read_faults = {}
        self.overflow = None
        self.reload_overflow = False
        self.axi_error = False
        self.axi_logged = False

    # Tuples
    def accept(self, build, tuples, tags=None):
        lanes = list(tuples)
        if len(lanes) > LANES:
            raise ValueError("a beat holds at most four tuples")
        lanes += [None] * (LANES - len(lanes))
        keep, data = pack_lanes([None if item is None else item.pack() for item in lanes])
        self.log.append(f"HJE IN {int(build)} {keep:x} {data:0128x}")

        for lane, item in enumerate(lanes):
            if item is None:
                continue
            part = self.partitions[item.partition]
            tag = part.epoch
            if tags is not None and tags[lane] is not None:
                tag = tags[lane] % EPOCHS
            number = slice_of(item.partition)
            self.held[number].append((build, item, tag))
            self._drain(number)

    def _drain(self, number):
        queue = self.held[number]
        while queue:
            build, item, tag = queue[0]
            if not self._decide(build, item, tag):
                return
            queue.popleft()

    def _decide(self, build, item, tag):
        part = self.partitions[item.partition]

        if build:
            if part.state == State.RESIDENT:
                self._insert_build(part, item)
            elif part.state in (State.EVICTING, State.SPILLED):
                part.build_stream.append(item)
            else:
                return False
            return True

        if part.state == State.RESIDENT and tag == part.epoch:
            self._match(item)
            return True
        if part.state == State.RESIDENT and "match_stale" in self.faults:
            self._match(item)
        part.probe_stream.append(item)
        return True

    def _row(self, item):
        return self.tables[slice_of(item.partition)][item.bucket]

    def _insert_build(self, part, item):
        row = self._row(item)
        if None not in row:
            self._start_eviction(part, overflow=item)
            return
        row[row.index(None)] = item

    def _match(self, probe):
        for stored in self._row(probe):
            if stored is not None and stored.key == probe.key:
                result = Result.of(probe, stored)
                self.results.append(result)
                self.log.append(f"HJE RES 1 {result.pack():032x}")

    # Residency changes
    def _start_eviction(self, part, overflow=None):
        part.state = State.EVICTING
        part.epoch = (part.epoch + 1) % EPOCHS
        part.scan_bucket = 0
        if "rewind_replay" in self.faults:
            part.replay_head = 0

        # The stream is cut in the cycle that sets EVICTING, so that builds
        # appended while the earlier accesses finish are kept.
        if "late_truncate" in self.faults:
            part.truncate_pending = True
            part.overflow_pending = overflow
            return
        part.build_stream.clear()
        if overflow is not None:
            part.build_stream.append(overflow)

    def _start_reload(self, part):
        part.state = State.RELOADING
        part.probe_limit = len(part.probe_stream)
        part.reload_step = "queued"
        part.reload_inserted = []

    def fail_read(self, partition, after=0, later_pass=False, probes=False, persistent=False):
        """The reload of a partition gets a read error once it has read this many
        tuples of its build stream, in any pass or only in a pass after the first.
        With probes, the error falls instead on a pass replay read once this many
        pass probes have been read in the reload. A persistent error fails every
        such read, as DECERR at an address with no slave does."""
        self.read_faults[partition] = (after, later_pass, probes, persistent)

    def _read_fails(self, part, probes):
        fault = self.read_faults.get(part.number)
        if fault is None:
            return False
        after, later_pass, on_probes, persistent = fault
        if on_probes != probes:
            return False
        if probes:
            if part.pass_probes_read < after:
                return False
        elif part.reload_next < after or (later_pass and part.pass_start == 0):
            return False
        if not persistent:
            del self.read_faults[part.number]
        self._set_axi_error()
        return True

    # Logged once an interval, as the testbench logs and clears the bit
    def _set_axi_error(self):
        if not self.axi_logged:
            self.log.append("HJE AXIERR")
        self.axi_logged = True
        self.axi_error = True

    def reloadable(self, partition):
        """Whether the partition's build stream fits the table in one pass."""
        part = self.partitions[partition]
        counts = Counter(item.bucket for item in part.build_stream)
        return all(count <= self.slots for count in counts.values())

    # Background work
    def _has_work(self, part):
        if part.state == State.RELOADING:
            owner = self.reload_owner[slice_of(part.number)]
            return owner in (None, part.number) and not part.waiting
        if part.state in BUSY_STATES:
            return True
        return part.state == State.RESIDENT and part.replay_head < len(part.probe_stream)

    def step(self):
        worked = False
        for number in range(SLICES):
            for offset in range(LOCAL_PARTITIONS):
                local = (self.turn[number] + offset) % LOCAL_PARTITIONS
                part = self.partitions[local * SLICES + number]
                if self._has_work(part):
                    self._background(part, number)
                    self.turn[number] = (local + 1) % LOCAL_PARTITIONS
                    worked = True
                    break
            self._drain(number)
        return worked

    def settle(self, limit=1_000_000):
        for _ in range(limit):
            if not self.step():
                return
        raise RuntimeError("background work did not end")

    def _background(self, part, number):
        if part.state == State.EVICTING:
            self._scan_step(part, number)
        elif part.state == State.RELOADING:
            self._reload_step(part, number)
        elif part.state == State.PURGING:
            self._purge_step(part, number)
        else:
            self._replay_step(part)

    def _scan_step(self, part, number):
        if part.truncate_pending:
            part.build_stream.clear()
            if part.overflow_pending is not None:
                part.build_stream.append(part.overflow_pending)
            part.truncate_pending = False
            part.overflow_pending = None

        row = self.tables[number][part.scan_bucket]
        for slot, stored in enumerate(row):
            if stored is not None and stored.partition == part.number:
                part.build_stream.append(stored)
                row[slot] = None
        part.scan_bucket += 1
        if part.scan_bucket == BUCKETS:
            part.state = State.SPILLED

            # a reload that waits for an eviction goes on
            owner = self.reload_owner[number]
            if owner is not None:
                self.partitions[owner].waiting = False

    def _reload_step(self, part, number):
        if part.reload_step == "queued":
            self.reload_owner[number] = part.number
            part.reload_step = "insert"
            part.reload_next = 0
            part.pass_start = 0
            part.pass_probes_read = 0
            part.waiting = False
            return
        if part.reload_step == "pass_replay":
            self._pass_replay_step(part)
            return

        # A read error ends the reload. In pass 1 no probe has been matched.
        later = part.pass_start > 0
        if part.reload_next < len(part.build_stream) and self._read_fails(part, probes=False):
            if not later:
                self._start_purge(part, "failed")
            elif "later_error_retried" not in self.faults:
                self._start_purge(part, "error")
            return

        if part.reload_next == len(part.build_stream):
            if later:
                self._start_pass_replay(part)
                return
            part.state = State.RESIDENT
            part.epoch = (part.epoch + 1) % EPOCHS
            part.build_stream.clear()
            part.reload_inserted = []
            self._end_reload(part, number)
            return

        # Pass 1 goes on in passes only at a bucket full of its own tuples.
        item = part.build_stream[part.reload_next]
        row = self.tables[number][item.bucket]
        if None not in row:
            own = all(stored.partition == part.number for stored in row)
            if part.reload_next > part.pass_start and (
                    later or own or "occupant_passes" in self.faults):
                self._start_pass_replay(part)
                return
            self.overflow = Overflow(
                slice=number,
                bucket=item.bucket,
                partitions=[stored.partition for stored in row],
                mask=(1 << self.slots) - 1,
            )
            self.reload_overflow = True
            if later:
                part.waiting = True
            else:
                self._start_purge(part, "failed")
            return
        slot = row.index(None)
        row[slot] = item
        part.reload_inserted.append((item.bucket, slot))
        part.reload_next += 1

    def _start_purge(self, part, step):
        part.state = State.PURGING
        part.reload_step = step

    def _end_reload(self, part, number):
        part.reload_step = ""
        part.waiting = False
        if self.reload_owner[number] == part.number:
            self.reload_owner[number] = None

    def _start_pass_replay(self, part):
        part.reload_step = "pass_replay"
        part.pass_next = part.replay_head
        if "no_probe_limit" in self.faults:
            part.probe_limit = len(part.probe_stream)

    # Pass probes are matched whatever the state and tag, and never appended.
    def _pass_replay_step(self, part):
        if part.pass_next < part.probe_limit:
            if self._read_fails(part, probes=True):
                if "later_error_retried" not in self.faults:
                    self._start_purge(part, "error")
                return
            self._match(part.probe_stream[part.pass_next])
            part.pass_next += 1
            part.pass_probes_read += 1
            return
        self._start_purge(part, "pass")

    def _release(self, part):
        part.replay_head = part.probe_limit
        if part.replay_head == len(part.probe_stream):
            part.probe_stream.clear()
            part.replay_head = 0
        part.probe_limit = part.replay_head

    def _purge_step(self, part, number):
        if part.reload_inserted:
            bucket, slot = part.reload_inserted.pop()
            self.tables[number][bucket][slot] = None
            return

        if part.reload_step == "pass":
            if part.reload_next < len(part.build_stream):
                if "release_early" in self.faults:
                    self._release(part)
                part.state = State.RELOADING
                part.reload_step = "insert"
                part.pass_start = part.reload_next
                return
            self._release(part)

        # failed, or ended by a read error without the release
        part.state = State.SPILLED
        self._end_reload(part, number)

    def _replay_step(self, part):
        probe = part.probe_stream[part.replay_head]
        part.replay_head += 1
        self._match(probe)
        if part.replay_head == len(part.probe_stream):
            part.probe_stream.clear()
            part.replay_head = 0

    # Commands and resets
    def command(self, op, partition=0):
        accepted = False
        part = self.partitions[partition]
        if op == CMD_EVICT and part.state == State.RESIDENT:
            self._start_eviction(part)
            accepted = True
        elif op == CMD_RELOAD and part.state == State.SPILLED:
            self._start_reload(part)
            accepted = True
        elif op == CMD_CLEAR and not self.busy() and not any(self.held):
            overflow = self.overflow
            reload_overflow = self.reload_overflow
            axi_error = self.axi_error
            self._reset_state()
            self.overflow = overflow
            self.reload_overflow = reload_overflow
            self.axi_error = axi_error
            accepted = True
        verdict = "OK" if accepted else "ERR"
        self.log.append(f"HJE CMD {op} {partition} {verdict}")
        return accepted

    def busy(self):
        return any(part.state in BUSY_STATES for part in self.partitions)

    def reset(self):
        self.log.append("HJE RESET")
        self._reset_state()

    def waiting_reload(self):
        return next((part for part in self.partitions
                     if part.state == State.RELOADING and part.waiting), None)

    def finish(self, limit=20_000, resolve=True):
        """Close the log as the testbench does: run background work out until
        nothing is busy, evicting a partition named in the overflow report
        while a reload waits for an eviction, then write every state. Work
        that does not end within the limit is left as it is, and the states
        show it."""
        for _ in range(SLICES + 1):
            try:
                self.settle(limit)
            except RuntimeError:
                break
            waiting = self.waiting_reload()
            if not resolve or waiting is None or self.overflow is None:
                break
            named = [number for number in self.overflow.partitions
                     if number != waiting.number
                     and self.partitions[number].state == State.RESIDENT]
            if not named:
                break
            self.command(CMD_EVICT, named[0])
        for part in self.partitions:
            self.log.append(f"HJE STATE {part.number} {int(part.state)} {part.epoch}")
        self.log.append("HJE END")
        return self.log


# ----------------------------------------------------------------------------
# Transaction log
# ----------------------------------------------------------------------------
class LogError(ValueError):
    pass


@dataclass
class Accepted:
    sequence: int
    generation: int
    build: bool
    item: JoinTuple


@dataclass
class Transcript:
    inputs: list = field(default_factory=list)
    results: list = field(default_factory=list)
    commands: list = field(default_factory=list)
    generation_ends: list = field(default_factory=list)
    final_states: dict = field(default_factory=dict)
    axi_errors: set = field(default_factory=set)
    ended: bool = False
    errors: list = field(default_factory=list)

    @property
    def generation(self):
        return len(self.generation_ends)


def _fields(words, count, number):
    if len(words) != count:
        raise LogError(f"line {number}: expected {count} fields, got {len(words)}")
    return words


def _integer(text, base, limit, number):
    try:
        value = int(text, base)
    except ValueError:
        raise LogError(f"line {number}: '{text}' is not a number") from None
    if not 0 <= value < limit:
        raise LogError(f"line {number}: {text} out of range")
    return value


def parse_log(lines):
    """Read the HJE lines of a simulation log. Other lines are skipped."""
    transcript = Transcript()
    sequence = 0

    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words or words[0] != "HJE":
            continue
        if transcript.ended:
            raise LogError(f"line {number}: HJE line after END")
        kind = words[1] if len(words) > 1 else ""

        if kind == "IN":
            _fields(words, 5, number)
            build = _integer(words[2], 10, 2, number)
            keep = _integer(words[3], 16, 1 << LANES, number)
            data = _integer(words[4], 16, 1 << 128 * LANES, number)
            for word in unpack_lanes(keep, data):
                transcript.inputs.append(
                    Accepted(sequence, transcript.generation, bool(build), JoinTuple.unpack(word)))
                sequence += 1

        elif kind == "RES":
            _fields(words, 4, number)
            keep = _integer(words[2], 16, 1 << LANES, number)
            data = _integer(words[3], 16, 1 << 128 * LANES, number)
            if keep == 0:
                transcript.errors.append(f"line {number}: result beat with res_keep zero")
            transcript.results.extend(Result.unpack(word) for word in unpack_lanes(keep, data))

        elif kind == "CMD":
            _fields(words, 5, number)
            op = _integer(words[2], 10, 4, number)
            partition = _integer(words[3], 10, PARTITIONS, number)
            if words[4] not in ("OK", "ERR"):
                raise LogError(f"line {number}: command verdict '{words[4]}'")
            accepted = words[4] == "OK"
            transcript.commands.append((op, partition, accepted))
            if op == CMD_CLEAR and accepted:
                transcript.generation_ends.append("clear")
                transcript.final_states.clear()

        elif kind == "RESET":
            _fields(words, 2, number)
            transcript.generation_ends.append("reset")
            transcript.final_states.clear()

        elif kind == "AXIERR":
            _fields(words, 2, number)
            transcript.axi_errors.add(transcript.generation)

        elif kind == "STATE":
            _fields(words, 5, number)
            partition = _integer(words[2], 10, PARTITIONS, number)
            state = State(_integer(words[3], 10, len(State), number))
            epoch = _integer(words[4], 10, EPOCHS, number)
            transcript.final_states[partition] = (state, epoch)

        elif kind == "END":
            _fields(words, 2, number)
            transcript.ended = True

        else:
            raise LogError(f"line {number}: unknown HJE line '{kind}'")

    return transcript


# ----------------------------------------------------------------------------
# Allowed results
# ----------------------------------------------------------------------------
@dataclass
class Expectation:
    """What one probe may yield.

    mode is "required" (every earlier build must match), "all_or_none" (the
    probe may still wait in its stream) or "optional" (a reset may have lost
    its results). Later builds may always match. No pair matches twice.
    """
    probe: Accepted
    mode: str
    earlier: Counter
    later: Counter


def _probe_mode(transcript, generation, partition):
    # After an AXI error the results hold again only from the next CLEAR.
    if generation in transcript.axi_errors:
        return "optional"
    if generation < len(transcript.generation_ends):
        end = transcript.generation_ends[generation]
        return "optional" if end == "reset" else "all_or_none"
    state = transcript.final_states.get(partition)
    if state is not None and state[0] == State.RESIDENT:
        return "required"
    return "all_or_none"


def expectations(transcript):
    builds = defaultdict(list)
    for entry in transcript.inputs:
        if entry.build:
            builds[(entry.generation, entry.item.key)].append(entry)

    found = []
    for entry in transcript.inputs:
        if entry.build:
            continue
        earlier = Counter()
        later = Counter()
        for build in builds[(entry.generation, entry.item.key)]:
            side = earlier if build.sequence < entry.sequence else later
            side[build.item.identity] += 1
        mode = _probe_mode(transcript, entry.generation, entry.item.partition)
        found.append(Expectation(entry, mode, earlier, later))
    return found


def check(transcript, limit=50):
    """Compare the results of a transcript with the allowed set. Returns errors."""
    errors = list(transcript.errors)
    if not transcript.ended:
        errors.append("log has no END line")
    for partition, (state, _) in sorted(transcript.final_states.items()):
        if state in (State.RELOADING, State.PURGING):
            errors.append(f"log ends with partition {partition} {state.name}")

    groups = defaultdict(list)
    for expectation in expectations(transcript):
        groups[expectation.probe.item.identity].append(expectation)

    observed = defaultdict(Counter)
    for result in transcript.results:
        observed[result.probe_identity][result.build_identity] += 1

    for identity, seen in observed.items():
        if identity not in groups:
            errors.append(f"result for probe rowid {identity[0]:#x}, which never entered")

    # Probes that share a row ID and flags are judged together, and then
    # only by counts: the all-or-none rule needs a distinct identity.
    for identity, group in groups.items():
        seen = observed.get(identity, Counter())
        upper = Counter()
        lower = Counter()
        for expectation in group:
            upper += expectation.earlier + expectation.later
            if expectation.mode == "required":
                lower += expectation.earlier

        for build, count in seen.items():
            if count > upper[build]:
                errors.append(
                    f"probe rowid {identity[0]:#x}: {count} results with build rowid "
                    f"{build[0]:#x}, at most {upper[build]} allowed")
        for build, count in lower.items():
            if seen[build] < count:
                errors.append(
                    f"probe rowid {identity[0]:#x}: {seen[build]} results with build rowid "
                    f"{build[0]:#x}, {count} required")

        if len(group) == 1 and group[0].mode == "all_or_none" and seen:
            for build, count in group[0].earlier.items():
                if seen[build] < count:
                    errors.append(
                        f"probe rowid {identity[0]:#x}: partial results, build rowid "
                        f"{build[0]:#x} missing")

    if len(errors) > limit:
        errors = errors[:limit] + [f"{len(errors) - limit} more errors"]
    return errors


def check_lines(lines):
    return check(parse_log(lines))


# ----------------------------------------------------------------------------
# Command line: check logs
# ----------------------------------------------------------------------------
def main(arguments):
    if not arguments:
        print("usage: hje_model.py LOG...", file=sys.stderr)
        return 2

    failed = False
    for path in arguments:
        try:
            with open(path, encoding="utf-8") as handle:
                errors = check_lines(handle)
        except (OSError, LogError) as problem:
            errors = [str(problem)]
        for error in errors:
            print(f"{path}: {error}")
        print(f"{'FAIL' if errors else 'PASS'} {path}")
        failed = failed or bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
