# ============================================================================
# test_propagation.py: sweep schedule, merge, stop rule, non_converged
# ============================================================================

import random

import pytest

from model import NO_VERTEX, event_beats, propagate, run_event

from .builders import pairs, track

CHAIN = [(0, 1), (1, 2), (2, 3), (3, 4)]
LEADING_EDGES = [(5, 6), (7, 8), (9, 10)]

# Worked by hand: labels of tracks 0 to 4 after sweeps 1, 2 and 3, for 0 to 3 edges ahead of the chain
CHAIN_SWEEPS = {
    0: [[0, 0, 1, 2, 3], [0, 0, 0, 1, 2], [0, 0, 0, 0, 1]],
    1: [[0, 0, 1, 2, 2], [0, 0, 0, 1, 2], [0, 0, 0, 0, 0]],
    2: [[0, 0, 1, 1, 3], [0, 0, 0, 1, 1], [0, 0, 0, 0, 1]],
    3: [[0, 0, 0, 2, 3], [0, 0, 0, 0, 2], [0, 0, 0, 0, 0]],
}


# ----------------------------------------------------------------------------
# Five-track chain in each bank arrangement
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("leading", [0, 1, 2, 3])
def test_chain_schedule(leading):
    edges  = LEADING_EDGES[:leading] + CHAIN
    result = propagate(11, edges)
    assert [labels[:5] for labels in result.labels_after_sweep] == CHAIN_SWEEPS[leading]
    assert result.sweeps == 3
    assert result.non_converged


@pytest.mark.parametrize("leading", [0, 1, 2, 3])
def test_chain_event(leading):
    # Pairs far below the chain move the chain's first edge to bank `leading`
    chain  = [track(10 * position) for position in range(5)]
    result = run_event(event_beats(pairs(leading, step=100) + chain), z_tolerance=10)
    first  = 2 * leading
    assert result.edges[leading:] == [(first + i, first + j) for i, j in CHAIN]

    # One vertex with all five tracks, though the third sweep still changed a label
    assert result.vertex_count == leading + 1
    assert result.codes[first:] == [leading] * 5
    assert result.vertices[leading].ntracks == 5
    assert result.labels[first:] == [first + label for label in CHAIN_SWEEPS[leading][2]]
    assert (result.sweeps, result.non_converged) == (3, True)


# ----------------------------------------------------------------------------
# Read cycles, merge and target
# ----------------------------------------------------------------------------

def test_same_cycle_merge_keeps_smaller():
    # Lanes 0 and 1 both target track 2, with 0 and 1
    result = propagate(3, [(0, 2), (1, 2)])
    assert result.labels_after_sweep == [[0, 1, 0], [0, 0, 0], [0, 0, 0]]
    assert (result.sweeps, result.non_converged) == (3, False)


def test_earlier_endpoint_can_be_target():
    # Edge (2, 3) in the second read cycle finds label 0 on track 3 and writes track 2
    edges  = [(0, 3), (4, 5), (6, 7), (8, 9), (2, 3)]
    result = propagate(10, edges, keep_trace=True)
    assert result.labels == [0, 1, 0, 0, 4, 4, 6, 6, 8, 8]
    assert result.sweeps == 2

    step = result.trace[1].steps[0]
    assert (step.lane, step.edge, step.target, step.new) == (0, 4, 2, 0)


def test_backward_sweep_order():
    result = propagate(10, [(0, 3), (4, 5), (6, 7), (8, 9), (2, 3)], keep_trace=True)
    assert [(cycle.sweep, cycle.index) for cycle in result.trace] == [(1, 0), (1, 1), (2, 1), (2, 0)]


# ----------------------------------------------------------------------------
# Stop rule
# ----------------------------------------------------------------------------

def test_no_edges_no_sweeps():
    result = propagate(5, [])
    assert (result.sweeps, result.non_converged, result.labels) == (0, False, [0, 1, 2, 3, 4])


def test_pair_stops_after_two_sweeps():
    result = propagate(2, [(0, 1)])
    assert (result.sweeps, result.non_converged, result.changed) == (2, False, [True, False])


def test_three_sweeps_without_change_in_the_third():
    result = propagate(3, [(0, 1), (1, 2)])
    assert result.labels_after_sweep == [[0, 0, 1], [0, 0, 0], [0, 0, 0]]
    assert (result.sweeps, result.non_converged) == (3, False)


def test_nine_track_chain_loses_a_track():
    # Worked by hand: after three changing sweeps track 8 points at track 1, which is no root
    edges  = [(position, position + 1) for position in range(8)]
    result = propagate(9, edges)
    assert result.labels_after_sweep == [
        [0, 0, 1, 2, 3, 3, 5, 6, 7],
        [0, 0, 0, 1, 2, 3, 3, 5, 6],
        [0, 0, 0, 0, 1, 1, 3, 3, 5],
    ]
    assert result.non_converged

    chain = run_event(event_beats([track(10 * position) for position in range(9)]), z_tolerance=10)
    assert chain.compaction.pointer == [0, 0, 0, 0, 0, 0, 0, 0, 1]
    assert chain.codes == [0] * 8 + [NO_VERTEX]
    assert chain.vertices[0].ntracks == 8


# ----------------------------------------------------------------------------
# Four-cycle loop with forwarding gives the same labels
# ----------------------------------------------------------------------------

def pipelined_propagate(track_count, edges):
    """Labels from the loop as built: writes land four read cycles later, three are forwarded."""
    labels     = list(range(track_count))
    read_count = (len(edges) + 3) // 4
    changed    = []

    def write(candidates):
        lowered = False
        merged  = {}
        for target, new in candidates:
            merged[target] = min(merged.get(target, new), new)
        for target, new in merged.items():
            if new < labels[target]:
                labels[target] = new
                lowered        = True
        return lowered

    for sweep in range(1, 4):
        if not edges:
            break
        order     = range(read_count) if sweep != 2 else range(read_count - 1, -1, -1)
        in_flight = []
        lowered   = False

        for index in order:
            # Write of the read four cycles back, then read and forward
            if len(in_flight) == 4:
                lowered |= write(in_flight.pop(0))
            recent     = [candidate for cycle in in_flight[-3:] for candidate in cycle]
            candidates = []
            for lane in range(4):
                edge = 4 * index + lane
                if edge >= len(edges):
                    continue
                earlier, later = edges[edge]
                label_a = min([labels[earlier]] + [new for target, new in recent if target == earlier])
                label_b = min([labels[later]] + [new for target, new in recent if target == later])
                if label_a > label_b:
                    candidates.append((earlier, label_b))
                elif label_b > label_a:
                    candidates.append((later, label_a))
            in_flight.append(candidates)

        # Drain before the next sweep
        for candidates in in_flight:
            lowered |= write(candidates)
        changed.append(lowered)
        if not lowered:
            break

    return labels, len(changed), len(changed) == 3 and changed[-1]


def random_edges(generator, track_count, density):
    edges = []
    for later in range(track_count):
        for distance in range(1, 17):
            if later - distance >= 0 and generator.random() < density:
                edges.append((later - distance, later))
    return edges[:768]


@pytest.mark.parametrize("seed", range(40))
def test_pipeline_matches_schedule(seed):
    generator   = random.Random(seed)
    track_count = generator.randint(2, 256)
    edges       = random_edges(generator, track_count, generator.choice([0.05, 0.15, 0.3]))
    if seed % 4 == 3:
        generator.shuffle(edges)

    model = propagate(track_count, edges)
    assert pipelined_propagate(track_count, edges) == (model.labels, model.sweeps, model.non_converged)
