# ============================================================================
# builders.py: track and event builders for the tests
# ============================================================================

from itertools import count

from model import Beat, event_beats, pack_track

indices = count(1)


def track(z0, time=0, dz=0, weight=1, index=None):
    # Every track gets its own index unless one is given
    if index is None:
        index = next(indices) % 0x1000
    return pack_track(z0, time, dz, weight, index)


def spaced_tracks(count, step=10, first=-1280):
    return [track(first + step * position, index=position % 0x1000) for position in range(count)]


def pairs(count, step=10, first=-1000, weight=1):
    words = []
    for pair in range(count):
        z0     = first + step * pair
        words += [track(z0, weight=weight), track(z0, weight=weight)]
    return words


def beat(start, end, slot0, slot1):
    return Beat(bool(start), bool(end), slot0, slot1)


__all__ = ["track", "spaced_tracks", "pairs", "beat", "event_beats"]
