# ============================================================================
# test_edges.py: edge finder, numbering, edge cap and bank words
# ============================================================================

import pytest

from model import NO_VERTEX, RegisterWrite, event_beats, run_event, run_stream

from .builders import beat, track


def clusters(sizes, step=10, first=-1000):
    words = []
    for number, size in enumerate(sizes):
        words += [track(first + step * number) for _ in range(size)]
    return words


# ----------------------------------------------------------------------------
# Edge test and numbering
# ----------------------------------------------------------------------------

def test_edge_numbering_order():
    result = run_event(event_beats([track(0) for _ in range(4)]))
    assert result.edges == [(0, 1), (1, 2), (0, 2), (2, 3), (1, 3), (0, 3)]


def test_compare_distance_is_sixteen():
    result = run_event(event_beats([track(0) for _ in range(18)]))
    assert result.edges_found == 152
    assert (1, 17) in result.edges
    assert (0, 17) not in result.edges


@pytest.mark.parametrize("z0, found", [(8, True), (9, False), (-8, True), (-9, False)])
def test_z0_limit(z0, found):
    # dz 2 and 3 with Z_TOLERANCE 3 give a limit of 8; the leading track keeps a falling
    # pair out of one start-and-end beat, which would be an empty event
    words  = [track(-500), track(0, dz=2), track(z0, dz=3)]
    result = run_event(event_beats(words), z_tolerance=3)
    assert result.edges == ([(1, 2)] if found else [])


@pytest.mark.parametrize("time, window, found", [(16, 16, True), (17, 16, False), (-17, 16, False),
                                                 (0, 0, True), (1, 0, False)])
def test_time_window(time, window, found):
    result = run_event(event_beats([track(0, 0), track(0, time)]), t_window=window)
    assert (result.edges_found == 1) == found


def test_field_extremes_do_not_wrap():
    far_apart = run_event(event_beats([track(-2048, dz=63), track(2047, dz=63)]), z_tolerance=255,
                          t_window=2047)
    assert far_apart.edges_found == 0

    wide_time = [track(0, -512), track(0, 511)]
    assert run_event(event_beats(wide_time), t_window=2047).edges_found == 1
    assert run_event(event_beats(wide_time), t_window=1023).edges_found == 1
    assert run_event(event_beats(wide_time), t_window=1022).edges_found == 0


# ----------------------------------------------------------------------------
# Edge cap
# ----------------------------------------------------------------------------

def test_768_edges():
    # Complete groups: five of 17 tracks, one of 13 and one of 5 give 768 edges
    result = run_event(event_beats(clusters([17] * 5 + [13, 5])))
    assert (result.edges_found, result.edges_stored, result.edge_overflow) == (768, 768, False)
    assert result.vertex_count == 7
    assert NO_VERTEX not in result.codes
    assert result.header == 0x4CE6_0180_0780_0000


def test_769_edges():
    # A further pair adds edge 768, which is counted and dropped
    result = run_event(event_beats(clusters([17] * 5 + [13, 5, 2])))
    assert (result.edges_found, result.edges_stored, result.edge_overflow) == (769, 768, True)
    assert result.vertex_count == 7
    assert result.codes[103:] == [NO_VERTEX, NO_VERTEX]
    assert result.header == 0x4D26_0380_07A0_0000


# ----------------------------------------------------------------------------
# Bank words
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("event_number, base", [(0, 0), (1, 64)])
def test_bank_words(event_number, base):
    result = run_event(event_beats(clusters([17] * 5 + [13, 5])), event_number=event_number)
    assert result.half == event_number

    # First word of bank 0: edges 0, 4, 8 and 12
    assert result.bank_words[0][base] == 0x0205_0104_0103_0001

    # Last word of bank 3: edges 755, 759, 763 and 767
    assert result.bank_words[3][base + 47] == 0x6266_6265_6364_5761
    assert max(result.bank_words[3]) == base + 47
    assert all(len(words) == 48 for words in result.bank_words)


def test_bank_masks_of_a_partial_word():
    result = run_event(event_beats([track(0) for _ in range(4)]))
    assert result.bank_words[0] == {0: 0x0000_0000_0103_0001}
    assert result.bank_masks[0] == {0: 0x0000_0000_FFFF_FFFF}
    assert result.bank_words[2] == {0: 0x0000_0000_0000_0002}
    assert result.bank_masks[2] == {0: 0x0000_0000_0000_FFFF}


def test_load_cycles():
    # Beat 1 stores edges 1 to 5, two of them in bank 1
    result = run_event(event_beats([track(0) for _ in range(4)]))
    assert result.load_cycles == 3


# ----------------------------------------------------------------------------
# Configuration snapshot
# ----------------------------------------------------------------------------

def test_configuration_taken_at_start_beat():
    # The pair is 6 apart with dz 0: an edge needs Z_TOLERANCE of at least 6
    first, second = track(0), track(6)
    items = [
        RegisterWrite(0x0004, 5),
        beat(1, 0, track(-500), track(-400)),
        RegisterWrite(0x0004, 6),
        beat(0, 1, first, second),
        beat(1, 1, first, second),
    ]
    outcome = run_stream(items)
    assert [result.z_tolerance for result in outcome.events] == [5, 6]
    assert [result.edges_found for result in outcome.events] == [0, 1]
