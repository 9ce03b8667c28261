#!/usr/bin/env python3
# ============================================================================
# gen_cases.py: testbench case files from the reference model
# ============================================================================

"""Writes tests/cases/NAME.hex for each run of the testbench.

The files are read with $readmemh. Each line is one 128-bit entry, and the
kind of the entry is held in bits [127:124]. The entries carry the same items
as the reference model's case files (beats, register writes, idle cycles,
expected result words and register values), with two additions for the
register-write run: a write that the testbench issues while beats keep
flowing, and expected results given for every configuration.

The entry kinds are listed in the following table.

====  ==================  =====================================================
Kind  Entry               Fields
====  ==================  =====================================================
0     header              [119:104] 5647, [103:96] format 1, [95:80]
                          LABEL_DEPTH, [79:64] stimulus entries, [63:48]
                          result entries, [47:40] configurations, [39:24]
                          events
1     beat                [97] track_start, [96] track_end, [95:0] track_data
2     settled write       [47:32] address, [31:0] data; completed two
                          synchroniser round trips clear of any start beat on
                          either side
3     idle                [31:0] cycles with track_valid low
4     write under load    [47:32] address, [31:0] data; issued once the beats
                          before it are taken, while later beats go on
5     result              [63:0] expected result word, in stream order
6     result of a config  [119:112] configuration, [111:96] event, [63:0] word
7     register            [47:32] address, [31:0] value expected at the
                          checkpoint before it
8     checkpoint          [31:0] events closed so far; their results are all
                          received and the block is idle before the register
                          entries that follow are read
15    end
====  ==================  =====================================================

Configuration 0 is the one in force after the settled writes, and
configuration k the one after the first k writes under load. Kind 6 entries
are given instead of kind 5 when a case has writes under load, for every event
and configuration.

Run with no arguments to rewrite the files, or with --check to compare them
with a fresh generation. --depth gives the design's LABEL_DEPTH when it is not
192.
"""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import (  # noqa: E402
    COMPARE_DISTANCE,
    EDGE_CAP,
    Beat,
    Idle,
    LABEL_DEPTH_MAX,
    MAX_VERTICES,
    REGISTER_EVENT_COUNT,
    REGISTER_FRAMING_COUNT,
    REGISTER_ID,
    REGISTER_NONCONVERGED_COUNT,
    REGISTER_OVERFLOW_COUNT,
    REGISTER_SCRATCH,
    REGISTER_STATUS,
    REGISTER_T_WINDOW,
    REGISTER_Z_TOLERANCE,
    RegisterWrite,
    T_WINDOW_RESET,
    Z_TOLERANCE_RESET,
    compact,
    empty_event_beat,
    event_beats,
    pack_track,
    connected_codes,
    process_event,
    propagate,
    run_event,
    run_stream,
)

CASE_DIRECTORY = ROOT / "tests" / "cases"
LABEL_DEPTH    = 192
CASE_ENTRIES   = 8192
MAX_CONFIGS    = 16
FORMAT_MAGIC   = 0x5647
FORMAT_VERSION = 1

KIND_HEADER     = 0
KIND_BEAT       = 1
KIND_WRITE      = 2
KIND_IDLE       = 3
KIND_LOOSE      = 4
KIND_RESULT     = 5
KIND_ALTERNATE  = 6
KIND_REGISTER   = 7
KIND_CHECKPOINT = 8
KIND_END        = 15


# ============================================================================
# Case items
# ============================================================================

@dataclass(frozen=True)
class LooseWrite:
    address: int
    value:   int


@dataclass(frozen=True)
class Checkpoint:
    pass


@dataclass
class Case:
    name:         str
    description:  str
    items:        list = field(default_factory=list)

    def add_event(self, track_words):
        self.items.extend(event_beats(track_words))

    def add_beats(self, beats):
        self.items.extend(beats)

    def write(self, address, value):
        self.items.append(RegisterWrite(address, value))

    def configure(self, z_tolerance, t_window):
        self.write(REGISTER_Z_TOLERANCE, z_tolerance)
        self.write(REGISTER_T_WINDOW, t_window)

    def idle(self, cycles):
        self.items.append(Idle(cycles))

    def checkpoint(self):
        self.items.append(Checkpoint())


# ============================================================================
# Track builders
# ============================================================================

def clamp(value, low, high):
    return max(low, min(high, value))


def track_word(z0, time, dz, weight, position, quality=0):
    index_quality = ((position & 0xFF) << 4) | (quality & 0xF)
    return pack_track(clamp(z0, -2048, 2047), clamp(time, -512, 511), dz, weight, index_quality)


def number_tracks(rng, tracks):
    """Sorts (z0, time, dz, weight) tuples by z0 and gives each its position as index."""
    tracks = sorted(tracks, key=lambda track: track[0])
    return [track_word(z0, time, dz, weight, position, rng.randrange(16))
            for position, (z0, time, dz, weight) in enumerate(tracks)]


def realistic_event(rng, track_count, vertex_count, noise_share=0.2):
    """Tracks from vertices spread along z, with some unassociated tracks."""
    vertices = [(rng.randint(-1500, 1500), int(rng.gauss(0, 80))) for _ in range(max(1, vertex_count))]
    tracks   = []
    for _ in range(track_count):
        dz = rng.randint(1, 12)
        if rng.random() < noise_share:
            z0   = rng.randint(-2000, 2000)
            time = rng.randint(-300, 300)
        else:
            vertex_z, vertex_t = rng.choice(vertices)
            z0   = vertex_z + round(rng.gauss(0, 1.0 + dz))
            time = vertex_t + round(rng.gauss(0, 5))
        tracks.append((z0, time, dz, rng.randint(1, 255)))
    return number_tracks(rng, tracks)


def time_class_event(classes, z_steps, dz_values, weights, qualities):
    """Tracks rising in z0 whose edges are set by their time class (17 apart)."""
    words = []
    z0    = -900
    for position, time_class in enumerate(classes):
        z0 += z_steps[position]
        words.append(track_word(z0, -500 + 17 * time_class, dz_values[position],
                                weights[position], position, qualities[position]))
    return words


def worst_case_search(rng, edges_wanted=768, roots_wanted=64, non_converged=None, track_count=None):
    """Local search for an event with the given edges, 64 roots and three sweeps."""
    track_count = track_count or LABEL_DEPTH
    class_count = 59
    z_steps     = [rng.randint(3, 7) for _ in range(track_count)]
    dz_values   = [rng.randint(50, 63) for _ in range(track_count)]
    weights     = [rng.randint(1, 255) for _ in range(track_count)]
    qualities   = [rng.randrange(16) for _ in range(track_count)]
    classes     = [rng.randrange(class_count) for _ in range(track_count)]

    # Time classes are 17 apart, so an edge needs equal classes and the z0 cut
    z_values = []
    z0       = -900
    for step in z_steps:
        z0 += step
        z_values.append(z0)
    z_partners = [[later - distance for distance in range(1, 17)
                   if later - distance >= 0
                   and abs(z_values[later] - z_values[later - distance])
                   <= dz_values[later] + dz_values[later - distance] + Z_TOLERANCE_RESET]
                  for later in range(track_count)]

    def score(candidate):
        edges = [(earlier, later) for later in range(track_count) for earlier in z_partners[later]
                 if candidate[earlier] == candidate[later]]
        propagation = propagate(track_count, edges[:EDGE_CAP])
        roots       = compact(propagation.labels).roots
        value       = abs(len(edges) - edges_wanted)
        value      += 8 * abs(len(roots) - roots_wanted)
        value      += 0 if propagation.sweeps == 3 else 40
        if non_converged is not None and propagation.non_converged != non_converged:
            value += 20
        return value

    best = score(classes)
    for _ in range(200000):
        if best == 0:
            break
        position = rng.randrange(track_count)
        previous = classes[position]
        if rng.random() < 0.5:
            neighbour         = clamp(position + rng.randint(-16, 16), 0, track_count - 1)
            classes[position] = classes[neighbour]
        else:
            classes[position] = rng.randrange(class_count)
        value = score(classes)
        if value <= best:
            best = value
        else:
            classes[position] = previous
    if best != 0:
        raise RuntimeError("worst-case search did not converge")

    # The model itself confirms the event
    words  = time_class_event(classes, z_steps, dz_values, weights, qualities)
    result = run_event(event_beats(words), label_depth=LABEL_DEPTH)
    assert result.edges_found == edges_wanted and result.sweeps == 3
    assert len(result.compaction.roots) == roots_wanted
    return words


def window_pairs(classes):
    """Pairs within the comparison distance whose time classes are two apart, so not edges."""
    return sum(1 for later in range(len(classes)) for earlier in range(max(0, later - COMPARE_DISTANCE), later)
               if abs(classes[later] - classes[earlier]) > 1)


def cluster_classes(rng, track_count, missing_wanted):
    """Time classes 0, 1 and 2 for a dense cluster, leaving out exactly the wanted number of pairs.

    Every fourth track stays in class 1, so the cluster remains one group. The other tracks move
    to class 0 or 2 while the pairs left out stay within the wanted number, and a second pass
    changes single tracks until it is met. A draw that falls short is drawn again.
    """
    for _ in range(20):
        classes = [1] * track_count
        missing = 0
        free    = [position for position in range(track_count) if position % 4]

        def best_move(position, choices):
            previous = classes[position]
            best     = None
            for candidate in choices:
                if candidate == previous:
                    continue
                classes[position] = candidate
                gain              = window_pairs(classes) - missing
                if 0 <= gain <= missing_wanted - missing and (best is None or gain > best[0]):
                    best = (gain, candidate)
            classes[position] = previous
            return best

        # Spread classes 0 and 2
        rng.shuffle(free)
        for position in free:
            move = best_move(position, rng.sample((0, 2), 2))
            if move:
                classes[position]  = move[1]
                missing           += move[0]

        # Single changes up to the wanted number
        for position in free * 2:
            if missing == missing_wanted:
                return classes
            move = best_move(position, (0, 1, 2))
            if move and move[0] > 0:
                classes[position]  = move[1]
                missing           += move[0]
        if missing == missing_wanted:
            return classes
    raise RuntimeError("cluster classes do not reach the wanted edge count")


def constructed_worst_case(rng, edges_wanted=768, non_converged=None):
    """LABEL_DEPTH tracks in 64 groups: a dense cluster, one slow group and 62 pairs.

    The slow group is a path in time laid out against z order, so that labels reach its end
    only in a later sweep: three tracks change the file in sweep 2, five tracks also in sweep 3.
    The cluster's time classes set the edge count exactly. A cluster of more than 65 tracks
    would need more pairs left out than three classes give, so the tracks beyond it stand
    alone. With more than 768 edges the cluster comes last, so that the dropped edge leaves it
    whole. The cuts are the reset values (tolerance 3, window 16).
    """
    slow_size  = 5 if non_converged else 3
    path_order = [0, 2, 1, 4, 3] if non_converged else [0, 2, 1]
    pair_count = MAX_VERTICES - 2
    size       = min(LABEL_DEPTH - slow_size - 2 * pair_count, 65)
    lone_count = LABEL_DEPTH - slow_size - 2 * pair_count - size
    full_edges = size * COMPARE_DISTANCE - COMPARE_DISTANCE * (COMPARE_DISTANCE + 1) // 2
    wanted     = edges_wanted - pair_count - (slow_size - 1)
    classes    = cluster_classes(rng, size, full_edges - wanted)

    # Groups in z order
    groups = ["pair"] * pair_count + ["lone"] * lone_count + ["slow"]
    rng.shuffle(groups)
    if edges_wanted > EDGE_CAP:
        groups.append("cluster")
    else:
        groups.insert(rng.randrange(len(groups) + 1), "cluster")

    # Groups lie 30 apart in z0 and hold their z0 within 2, so only time separates their tracks.
    # Time classes are 12 apart with a spread of 4: neighbours are within the window, and
    # classes two apart are outside it.
    tracks = []
    for number, group in enumerate(groups):
        z0   = -1950 + 30 * number
        time = rng.randint(-400, 400)
        if group == "pair":
            times = [time, time + rng.randint(-16, 16)]
        elif group == "lone":
            times = [time]
        elif group == "slow":
            times = [0] * slow_size
            for step, position in enumerate(path_order):
                times[position] = time + 12 * step + rng.randint(0, 4)
        else:
            times = [time + 12 * time_class + rng.randint(0, 4) for time_class in classes]
        offsets = sorted(rng.randint(0, 2) for _ in times)
        tracks += [(z0 + offset, track_time, rng.randint(1, 6), rng.randint(1, 255))
                   for offset, track_time in zip(offsets, times)]
    return [track_word(z0, time, dz, weight, position, rng.randrange(16))
            for position, (z0, time, dz, weight) in enumerate(tracks)]


def worst_case(rng, edges_wanted=768, non_converged=None):
    """Event with LABEL_DEPTH tracks, the given edges, three sweeps and 64 vertices.

    At the full depth a local search finds one. Below it the search does not converge, since
    its events need more tracks for 64 separate groups and 768 edges, so the event is
    constructed. The model confirms both.
    """
    if LABEL_DEPTH == LABEL_DEPTH_MAX:
        return worst_case_search(rng, edges_wanted, non_converged=non_converged)

    for _ in range(20):
        words  = constructed_worst_case(rng, edges_wanted, non_converged)
        result = run_event(event_beats(words), label_depth=LABEL_DEPTH)
        if (result.track_count == LABEL_DEPTH and result.edges_found == edges_wanted
                and result.edges_stored == min(edges_wanted, EDGE_CAP) and result.sweeps == 3
                and result.vertex_count == MAX_VERTICES and not result.vertex_overflow
                and (non_converged is None or result.non_converged == non_converged)):
            return words
    raise RuntimeError("no constructed worst case passes the model")


def cluster_event(rng, sizes, z_step=50):
    """Groups of tracks with equal z0, joined within a group and apart from the others."""
    tracks = []
    z0     = -1900
    for size in sizes:
        for _ in range(size):
            tracks.append((z0, 0, 0, rng.randint(1, 255)))
        z0 += z_step
    return number_tracks(rng, tracks)


def chain_event(rng, leading, filler_edges):
    """Five-track chain behind `leading` edges, with filler edges between its links."""
    tracks = []
    for pair in range(leading):
        z0 = -1800 + 100 * pair
        tracks += [(z0, 0, 0, rng.randint(1, 255)), (z0, 0, 0, rng.randint(1, 255))]

    # Fillers share the chain's z0 range but lie far from it and each other in time
    filler_size = {0: 0, 1: 2, 3: 3, 6: 4}[filler_edges]
    for link in range(5):
        z0 = 4 * link
        tracks.append((z0, 0, 1, rng.randint(1, 255)))
        if link < 4:
            for _ in range(filler_size):
                tracks.append((z0 + 1 + link % 2, 100 + 40 * link, 0, rng.randint(1, 255)))
    return number_tracks_stable(rng, tracks)


def boundary_event(rng, z_tolerance, t_window, falling=False):
    """Pairs at every distance close to both cuts, so that most comparisons sit at their edge.

    A falling event runs against the expected z0 order, which the block does not check, so the
    z0 test sees negative differences.
    """
    direction = -1 if falling else 1
    z0        = -2000 * direction
    words     = []
    for position in range(LABEL_DEPTH):
        distance = position // 16 % 16 + 1
        dz       = rng.randint(0, 6)
        z_step   = (6 + z_tolerance) / distance
        z0      += direction * round(rng.uniform(0.5, 1.5) * z_step)
        time     = rng.choice((-1, 1)) * (t_window // 2) + rng.randint(-1 - t_window // 8, 1 + t_window // 8)
        words.append(track_word(z0, time, dz, rng.randint(0, 255), position, rng.randrange(16)))
    return words


def unsettled_events(rng, count, misplaced_wanted):
    """Small events whose third sweep still changes labels, some with tracks left out of their group."""
    events = []
    while len(events) < count:
        reach  = rng.randint(1, 6)
        tracks = []
        z0     = -100
        for _ in range(rng.randint(24, 64)):
            z0 += rng.choice((0, 1, 2)) if reach > 3 else rng.choice((1, 2, 3))
            tracks.append((z0, 20 * rng.randrange(rng.randint(1, 4)), rng.randint(0, 2), rng.randint(1, 255)))
        words  = number_tracks_stable(rng, tracks)
        result = run_event(event_beats(words), label_depth=LABEL_DEPTH)
        codes  = connected_codes(result.track_count, result.edges)
        misplaced = sum(1 for got, want in zip(result.codes, codes) if got != want)
        if result.non_converged and (misplaced > 0) == misplaced_wanted:
            events.append(words)
    return events


def forwarding_event(rng):
    """Short event of random z0 steps, uncertainties and time classes."""
    track_count = rng.randint(12, 64)
    step_max    = rng.randint(0, 4)
    class_count = rng.randint(2, 16)
    tracks      = []
    z0          = 0
    for _ in range(track_count):
        z0 += rng.randint(0, step_max)
        tracks.append((z0, 12 * rng.randrange(class_count) + rng.randint(0, 4), rng.randint(0, 3), rng.randint(1, 255)))
    return [track_word(z0 - 500, time, dz, weight, position, rng.randrange(16))
            for position, (z0, time, dz, weight) in enumerate(tracks)]


def forwarded_larger(result):
    """(lane, first lane, second lane) of each edge whose two labels come from the previous read cycle.

    The first endpoint's label comes from the first lane's surviving write and the second's from
    the second lane's, and the first is the larger, so the lane must pick the merge stage's order.
    """
    found = set()
    trace = result.propagation.trace
    for previous, current in zip(trace, trace[1:]):
        if previous.sweep != current.sweep:
            continue
        smallest = {}
        for step in previous.steps:
            smallest[step.target] = min(smallest.get(step.target, step.new), step.new)
        survivors = [step for step in previous.steps if step.new == smallest[step.target]]
        for lane in range(4):
            edge = 4 * current.index + lane
            if edge >= result.edges_stored:
                continue
            earlier, later = result.edges[edge]
            for first in survivors:
                for second in survivors:
                    if first.target == earlier and second.target == later and second.new < first.new:
                        found.add((lane, first.lane, second.lane))
    return found


def number_tracks_stable(rng, tracks):
    order = sorted(range(len(tracks)), key=lambda position: (tracks[position][0], position))
    return [track_word(*tracks[original], position, rng.randrange(16)) for position, original in enumerate(order)]


# ============================================================================
# Expected values
# ============================================================================

REGISTER_ORDER = [
    REGISTER_ID,
    REGISTER_Z_TOLERANCE,
    REGISTER_T_WINDOW,
    REGISTER_STATUS,
    REGISTER_EVENT_COUNT,
    REGISTER_FRAMING_COUNT,
    REGISTER_NONCONVERGED_COUNT,
    REGISTER_OVERFLOW_COUNT,
    REGISTER_SCRATCH,
]


def model_items(items):
    """Items as the model takes them: a write under load applies where it stands."""
    converted = []
    for item in items:
        if isinstance(item, LooseWrite):
            converted.append(RegisterWrite(item.address, item.value))
        elif not isinstance(item, Checkpoint):
            converted.append(item)
    return converted


def event_groups(items):
    """Beats of each event and the configuration index in force at its start beat."""
    registers = {REGISTER_Z_TOLERANCE: Z_TOLERANCE_RESET, REGISTER_T_WINDOW: T_WINDOW_RESET}
    configs   = []
    loose     = 0
    events    = []
    for item in items:
        if isinstance(item, RegisterWrite):
            if loose:
                raise ValueError("settled writes must come before the first write under load")
            registers[item.address] = item.value
        elif isinstance(item, LooseWrite):
            if not configs:
                configs.append(dict(registers))
            registers[item.address] = item.value
            configs.append(dict(registers))
            loose += 1
        elif isinstance(item, Beat):
            if item.start:
                events.append([])
            events[-1].append(item)
    if not configs:
        configs.append(dict(registers))
    return events, configs


def alternate_results(items):
    """Result words of every event under every configuration."""
    events, configs = event_groups(items)
    results         = {}
    for event_number, beats in enumerate(events):
        if not beats[-1].end:
            raise ValueError("events with writes under load must be closed")
        for config_number, registers in enumerate(configs):
            results[(event_number, config_number)] = process_event(
                beats,
                registers[REGISTER_Z_TOLERANCE] & 0xFF,
                registers[REGISTER_T_WINDOW] & 0x7FF,
                LABEL_DEPTH,
                event_number).words
    return events, configs, results


def checkpoint_registers(items, position, multiple_configs):
    outcome   = run_stream(model_items(items[:position]), LABEL_DEPTH)
    registers = dict(outcome.registers)
    if multiple_configs:
        # These counts follow the configuration that each event took
        del registers[REGISTER_NONCONVERGED_COUNT]
        del registers[REGISTER_OVERFLOW_COUNT]
    return [(address, registers[address]) for address in REGISTER_ORDER if address in registers]


# ============================================================================
# Case file
# ============================================================================

def entry(kind, payload):
    return f"{(kind << 124) | payload:032x}"


def encode_case(case):
    multiple_configs = any(isinstance(item, LooseWrite) for item in case.items)
    if not isinstance(case.items[-1], Checkpoint):
        case.checkpoint()

    # Stimulus with register values at each checkpoint
    stimulus = []
    for position, item in enumerate(case.items):
        if isinstance(item, Beat):
            stimulus.append(entry(KIND_BEAT, (int(item.start) << 97) | (int(item.end) << 96) | item.data))
        elif isinstance(item, RegisterWrite):
            stimulus.append(entry(KIND_WRITE, (item.address << 32) | item.value))
        elif isinstance(item, Idle):
            stimulus.append(entry(KIND_IDLE, item.cycles))
        elif isinstance(item, LooseWrite):
            stimulus.append(entry(KIND_LOOSE, (item.address << 32) | item.value))
        elif isinstance(item, Checkpoint):
            closed = len(run_stream(model_items(case.items[:position]), LABEL_DEPTH).events)
            stimulus.append(entry(KIND_CHECKPOINT, closed))
            for address, value in checkpoint_registers(case.items, position, multiple_configs):
                stimulus.append(entry(KIND_REGISTER, (address << 32) | value))

    # Expected results
    results = []
    if multiple_configs:
        events, configs, words = alternate_results(case.items)
        for event_number in range(len(events)):
            for config_number in range(len(configs)):
                for word in words[(event_number, config_number)]:
                    results.append(entry(KIND_ALTERNATE, (config_number << 112) | (event_number << 96) | word))
        config_count, event_count = len(configs), len(events)
    else:
        outcome = run_stream(model_items(case.items), LABEL_DEPTH)
        results = [entry(KIND_RESULT, word) for word in outcome.words]
        config_count, event_count = 1, len(outcome.events)

    if config_count > MAX_CONFIGS:
        raise ValueError(f"{case.name}: more than {MAX_CONFIGS} configurations")
    header = entry(KIND_HEADER, (FORMAT_MAGIC << 104) | (FORMAT_VERSION << 96) | (LABEL_DEPTH << 80)
                   | (len(stimulus) << 64) | (len(results) << 48) | (config_count << 40) | (event_count << 24))
    body   = [header] + stimulus + results + [entry(KIND_END, 0)]
    if len(body) > CASE_ENTRIES:
        raise ValueError(f"{case.name}: {len(body)} entries, more than {CASE_ENTRIES}")

    lines = ["// Generated by tests/gen_cases.py from the reference model; do not edit",
             f"// {case.name}: {case.description}"]
    return "\n".join(lines + body) + "\n"


# ============================================================================
# Cases
# ============================================================================

def workload_events(rng, count):
    events = []
    for number in range(count):
        events.append(worst_case(rng, non_converged=bool(number % 2)))
    return events


def case_workload(rng, worst_events):
    case = Case("workload", "worst-case events back to back")
    for words in worst_events:
        case.add_event(words)
    return case


def case_random_events(rng):
    case = Case("random_events", "realistic events of 100 to 200 tracks")
    for _ in range(30):
        case.add_event(realistic_event(rng, rng.randint(100, 200), rng.randint(8, 30)))
        if rng.random() < 0.3:
            case.idle(rng.randint(1, 40))
    return case


def case_dr_chain(rng):
    case = Case("dr_chain", "five-track chain in each bank arrangement, then events that do not settle")
    case.configure(3, 16)
    for filler_edges in (0, 1, 3, 6):
        for leading in range(4):
            case.add_event(chain_event(rng, leading, filler_edges))
    case.checkpoint()

    # Three sweeps fall short: the schedule decides every label
    for words in unsettled_events(rng, 8, True) + unsettled_events(rng, 8, False):
        case.add_event(words)
    return case


# Events whose edges take both labels from the previous read cycle with the first the larger,
# between them in 36 of the 48 combinations of lane and lane pair
FORWARDING_SEEDS = [
    30201542, 10095999, 10175094, 40061044, 20186056, 20143280, 20034327, 20384744, 30096305,
    10019798, 10227784, 30203722, 40164766, 10273273, 30101403, 20044398, 20347183, 40113453,
    30082470, 30278738, 40064342, 40290969, 20029876, 20314099, 30229078, 40151608, 20000492,
    20409557, 40058840, 20372516, 30217323, 40276683, 30184296, 20370765,
]
FORWARDING_COMBINATIONS = 36


def case_dr_forwarding():
    case     = Case("dr_forwarding", "edges whose two labels both come from the lanes' previous read cycle")
    combined = set()
    for seed in FORWARDING_SEEDS:
        words  = forwarding_event(random.Random(seed))
        result = run_event(event_beats(words), label_depth=LABEL_DEPTH, keep_trace=True)
        found  = forwarded_larger(result)
        if not found:
            raise RuntimeError(f"forwarding event {seed} holds no edge of its kind")
        combined |= found
        case.add_event(words)
    if len(combined) < FORWARDING_COMBINATIONS:
        raise RuntimeError(f"forwarding events cover {len(combined)} lane combinations, not {FORWARDING_COMBINATIONS}")
    return case


def case_dr_behind(rng, worst_events):
    case = Case("dr_behind", "128-track event directly behind a worst-case event, twice")
    for worst in worst_events[:2]:
        case.add_event(worst)
        case.add_event(realistic_event(rng, 128, 12))
    return case


def config_sensitive(rng, configs, track_count):
    """A realistic event whose results differ between each pair of neighbouring configurations."""
    for _ in range(1000):
        words   = realistic_event(rng, track_count, rng.randint(10, 20), noise_share=0.3)
        beats   = event_beats(words)
        results = [process_event(beats, tolerance, window, LABEL_DEPTH).words for tolerance, window in configs]
        if all(results[number] != results[number + 1] for number in range(len(results) - 1)):
            return words
    raise RuntimeError("no configuration-sensitive event found")


def case_dr_config(rng):
    case    = Case("dr_config", "tolerance and window writes while events load")
    base    = (4, 20)
    writes  = [  # (event, beat before which the write is issued, register, value)
        (1, 30, REGISTER_Z_TOLERANCE, 6),
        (2, 0,  REGISTER_T_WINDOW,    12),
        (3, 1,  REGISTER_Z_TOLERANCE, 2),
        (4, 10, REGISTER_T_WINDOW,    25),
        (5, 0,  REGISTER_Z_TOLERANCE, 5),
        (6, 40, REGISTER_T_WINDOW,    18),
        (7, 2,  REGISTER_Z_TOLERANCE, 8),
    ]
    configs = [base]
    for _, _, address, value in writes:
        tolerance, window = configs[-1]
        configs.append((value, window) if address == REGISTER_Z_TOLERANCE else (tolerance, value))

    case.configure(*base)
    for event_number in range(8):
        beats = event_beats(config_sensitive(rng, configs, rng.randint(120, 180)))
        for beat_number, beat in enumerate(beats):
            for write_event, write_beat, address, value in writes:
                if (write_event, write_beat) == (event_number, beat_number):
                    case.items.append(LooseWrite(address, value))
            case.items.append(beat)
    return case


def case_limits(rng, worst_events):
    case = Case("limits", "edge cap, track limit, vertex limit, zero weight, field extremes")

    # 768 and 769 edges
    case.add_event(worst_events[0])
    case.add_event(worst_case(rng, edges_wanted=769))
    case.checkpoint()

    # LABEL_DEPTH and LABEL_DEPTH + 1 tracks, then beats well past the limit
    for track_count in (LABEL_DEPTH, LABEL_DEPTH + 1, LABEL_DEPTH + 40):
        case.add_event(realistic_event(rng, track_count, 20))

    # 65 candidate vertices, then exactly 64
    case.add_event(cluster_event(rng, [2] * 65))
    case.add_event(cluster_event(rng, [2] * 64 + [1] * 10))

    # Zero weight: a vertex of weightless tracks beside a mixed one
    tracks = [(-500, 3, 2, 0), (-499, 4, 2, 0), (-498, 2, 1, 0),
              (100, -7, 3, 0), (101, -6, 3, 200), (103, -9, 2, 0)]
    case.add_event(number_tracks(rng, tracks))

    # Rounding ties away from zero, both signs
    tracks = [(0, 0, 0, 1), (1, 1, 0, 1), (600, -1, 0, 1), (601, 0, 0, 1),
              (1200, -3, 0, 2), (1201, -4, 0, 2), (-1201, 5, 0, 3), (-1200, 6, 0, 3)]
    case.add_event(number_tracks(rng, tracks))

    # Three sweeps that still change
    case.add_event(chain_event(rng, 0, 0))
    case.add_event(worst_case(rng, non_converged=True))
    case.checkpoint()

    # Comparisons at the edge of the cuts, at every distance
    for tolerance, window in ((Z_TOLERANCE_RESET, T_WINDOW_RESET), (0, 0), (60, 500)):
        case.configure(tolerance, window)
        case.add_event(boundary_event(rng, tolerance, window))
        case.add_event(boundary_event(rng, tolerance, window, falling=True))

    # Field extremes with the widest cuts: sums at their limits
    case.configure(0xFF, 0x7FF)
    case.add_event([track_word(-2048, -512, 63, 255, position) for position in range(LABEL_DEPTH)])
    case.add_event([track_word(2047, 511, 63, 255, position) for position in range(LABEL_DEPTH)])
    case.add_event(realistic_event(rng, 60, 4))

    # Zero cuts: only equal z0 within the uncertainties and equal time
    case.configure(0, 0)
    tracks = [(10, 5, 0, 9), (10, 5, 0, 9), (11, 5, 0, 9), (12, 5, 1, 9), (13, 6, 0, 9), (13, 5, 0, 9)]
    case.add_event(number_tracks_stable(rng, tracks))
    case.configure(Z_TOLERANCE_RESET, T_WINDOW_RESET)
    case.add_event(realistic_event(rng, 80, 10))
    return case


def case_limits_dense(rng):
    case = Case("limits_dense", "dense events back to back, every pair within the cuts")
    for _ in range(6):
        tracks = [(rng.randint(-4, 4), rng.randint(-3, 3), 8, rng.randint(1, 255)) for _ in range(LABEL_DEPTH)]
        case.add_event(number_tracks(rng, tracks))
    return case


def case_backpressure(rng):
    case = Case("backpressure", "events of every size under result back-pressure")
    for track_count in (200, 1, 2, 37, 256, 90, 15, 160, 8, 120):
        case.add_event(realistic_event(rng, track_count, max(1, track_count // 10)))
        if rng.random() < 0.5:
            case.idle(rng.randint(1, 20))
    return case


def case_framing(rng):
    case = Case("framing", "framing errors F1 to F3, empty slots and empty events")
    words = lambda count: realistic_event(rng, count, 3)  # noqa: E731

    # F2 before the first event
    stray = event_beats(words(4))
    case.add_beats([Beat(False, False, beat.slot0, beat.slot1) for beat in stray[:2]])
    case.add_event(words(6))
    case.checkpoint()

    # Empty slot on the last beat, and slot 1 with index_quality all ones
    case.add_event(words(7))
    tracks = words(LABEL_DEPTH)
    last   = tracks[-1]
    tracks[-1] = (last & ~0xFFF) | 0xFFF
    case.add_event(tracks)
    case.add_event([pack_track(50, 0, 2, 10, 0x123), pack_track(52, 1, 2, 20, 0xFFF)])

    # Empty events: alone, behind another and at the front of a pair
    case.add_beats([empty_event_beat()])
    case.add_event(words(12))
    case.add_beats([empty_event_beat(), empty_event_beat()])
    case.add_beats([Beat(True, True, pack_track(-40, 0, 0, 5, 0x010), pack_track(-41, 0, 0, 5, 0x020))])

    # One beat whose slots have equal z0 holds two tracks
    case.add_beats([Beat(True, True, pack_track(7, 0, 0, 5, 0x030), pack_track(7, 0, 0, 6, 0x040))])
    case.checkpoint()

    # F1: a start beat while an event is open
    opened = event_beats(words(20))
    case.add_beats(opened[:5])
    case.add_event(words(10))

    # F3: an empty slot 1 before the end, twice in one event
    beats = event_beats(words(16))
    beats[2] = Beat(False, False, beats[2].slot0, beats[2].slot0)
    beats[5] = Beat(False, False, beats[5].slot0, beats[5].slot0)
    case.add_beats(beats)

    # F2 between events flags the next event only
    stray = event_beats(words(6))
    case.add_beats([Beat(False, beat.end, beat.slot0, beat.slot1) for beat in stray])
    case.add_event(words(9))
    case.add_event(words(11))

    # F1 on a single-beat event, then an empty event closing nothing
    case.add_beats(event_beats(words(30))[:3])
    case.add_beats([Beat(True, True, pack_track(300, 0, 4, 50, 0x050), pack_track(302, 2, 4, 60, 0x060))])
    case.add_beats([empty_event_beat()])
    case.add_event(words(40))
    return case


def padded_sizes(rng, track_count, choices=(1, 2, 2, 3, 4)):
    """Group sizes in z order for the track count, the last two tracks standing alone."""
    sizes = []
    while sum(sizes) < track_count - 2:
        sizes.append(min(rng.choice(choices), track_count - 2 - sum(sizes)))
    return sizes + [1, 1][:track_count]


def case_padding(rng):
    case = Case("padding", "padding after every last track, beside tracks without a vertex")

    # One to seven empty positions in the last word
    remainders = list(range(1, 8))
    rng.shuffle(remainders)
    for remainder in remainders:
        case.add_event(cluster_event(rng, padded_sizes(rng, 8 * rng.randint(1, 5) + remainder), z_step=20))

    # One track alone, one pair, and the 65th candidate vertex in a padded word
    case.add_event(cluster_event(rng, [1], z_step=20))
    case.add_event(cluster_event(rng, [2], z_step=20))
    case.add_event(cluster_event(rng, [2] * 65 + [1], z_step=20))

    # Whole words, the highest beat addresses, and tracks past LABEL_DEPTH
    big = (1, 3, 4, 5)
    case.add_event(cluster_event(rng, padded_sizes(rng, 24), z_step=20))
    for track_count in (LABEL_DEPTH - 7, LABEL_DEPTH - 1, LABEL_DEPTH, LABEL_DEPTH_MAX):
        case.add_event(cluster_event(rng, padded_sizes(rng, track_count, big), z_step=20))
    return case


def case_reset_sequence(rng):
    case    = Case("reset_sequence", "short events at reset values, then traffic at other cuts")
    other   = (7, 30)
    configs = [(Z_TOLERANCE_RESET, T_WINDOW_RESET), other]

    # Events that tell the reset values from the traffic's
    for track_count in (24, 40):
        case.add_event(config_sensitive(rng, configs, track_count))
    case.checkpoint()

    case.configure(*other)
    for track_count in (150, 90, 200, 60, 120, 180, 30, 140):
        case.add_event(config_sensitive(rng, configs, track_count))
        if rng.random() < 0.4:
            case.idle(rng.randint(1, 30))
    return case


# One unread pass, then one for each cycle of the testbench's two windows of 48
HANDOVER_PASSES = 97


def case_status_handover(rng):
    case  = Case("status_handover", "one event of 81 tracks, sent alone once for each STATUS read offset")
    words = realistic_event(rng, 81, 5)
    for _ in range(HANDOVER_PASSES):
        case.add_event(words)
    return case


# ============================================================================
# Main
# ============================================================================

def build_cases():
    worst_events = workload_events(random.Random(1001), 10)
    builders     = [
        lambda: case_workload(random.Random(1), worst_events),
        lambda: case_random_events(random.Random(2)),
        lambda: case_dr_chain(random.Random(3)),
        lambda: case_dr_behind(random.Random(4), worst_events),
        lambda: case_dr_config(random.Random(5)),
        case_dr_forwarding,
        lambda: case_limits(random.Random(6), worst_events),
        lambda: case_limits_dense(random.Random(7)),
        lambda: case_backpressure(random.Random(8)),
        lambda: case_framing(random.Random(9)),
        lambda: case_reset_sequence(random.Random(10)),
        lambda: case_padding(random.Random(11)),
        lambda: case_status_handover(random.Random(12)),
    ]
    return [builder() for builder in builders]


def main(arguments=None):
    global LABEL_DEPTH
    parser = argparse.ArgumentParser(description="Write the testbench case files from the reference model")
    parser.add_argument("--check", action="store_true", help="compare the files with a fresh generation")
    parser.add_argument("--depth", type=int, default=LABEL_DEPTH, help="LABEL_DEPTH of the design")
    options     = parser.parse_args(arguments)
    LABEL_DEPTH = options.depth

    differences = 0
    CASE_DIRECTORY.mkdir(parents=True, exist_ok=True)
    for case in build_cases():
        path = CASE_DIRECTORY / f"{case.name}.hex"
        text = encode_case(case)
        if options.check:
            if not path.exists() or path.read_text() != text:
                print(f"differs: {path.relative_to(ROOT)}")
                differences += 1
        else:
            path.write_text(text)
            print(f"wrote {path.relative_to(ROOT)}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
