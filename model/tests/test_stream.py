# ============================================================================
# test_stream.py: registers, event numbers, figures and case files
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

from model import (
    Idle,
    RegisterWrite,
    StreamModel,
    check_case,
    event_beats,
    expected_registers,
    figures,
    format_case,
    non_converged_rate,
    parse_case,
    run_event,
    run_stream,
)

from .builders import beat, track

REPOSITORY = Path(__file__).resolve().parents[2]


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def test_reset_values():
    assert expected_registers(run_stream([])) == {
        0x0000: 0x5654_4701,
        0x0004: 3,
        0x0008: 16,
        0x000C: 0,
        0x0010: 0,
        0x0014: 0,
        0x0018: 0,
        0x001C: 0,
        0x0020: 0,
    }


def test_register_writes():
    items = [
        RegisterWrite(0x0004, 0x1234),
        RegisterWrite(0x0008, 0xFFFF),
        RegisterWrite(0x0020, 0xDEAD_BEEF),
        RegisterWrite(0x0000, 1),
        RegisterWrite(0x0010, 5),
        RegisterWrite(0x0022, 7),
        RegisterWrite(0x0100, 9),
    ]
    registers = expected_registers(run_stream(items))
    assert (registers[0x0004], registers[0x0008], registers[0x0020]) == (0x34, 0x7FF, 0xDEAD_BEEF)
    assert (registers[0x0000], registers[0x0010]) == (0x5654_4701, 0)
    assert 0x0022 not in registers and 0x0100 not in registers


def test_event_counters():
    chain    = event_beats([track(10 * position) for position in range(5)])
    overflow = event_beats([track(-2000 + 15 * position) for position in range(257)])
    items    = [RegisterWrite(0x0004, 10)] + chain + overflow + chain
    outcome  = run_stream(items)
    assert [result.non_converged for result in outcome.events] == [True, False, True]
    assert outcome.registers[0x0010] == 3
    assert outcome.registers[0x0018] == 2
    assert outcome.registers[0x001C] == 1


def test_event_number_wraps():
    model             = StreamModel()
    model.next_number = 0xFFFF
    for item in event_beats([track(0)]) + event_beats([track(0)]):
        model.apply(item)
    outcome = model.finish()
    assert [result.event_number for result in outcome.events] == [0xFFFF, 0]
    assert [result.half for result in outcome.events] == [1, 0]
    assert outcome.words[0] == 0x4020_0000_0000_FFFF


def test_idle_is_ignored():
    words = [track(0), track(1), track(2)]
    items = event_beats(words)
    assert run_stream([items[0], Idle(5), items[1]]).words == run_stream(items).words


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def test_non_converged_rate():
    chain  = run_event(event_beats([track(10 * position) for position in range(9)]), z_tolerance=10)
    pair   = run_event(event_beats([track(0), track(1)]))
    values = figures([chain, pair, pair, pair])
    assert non_converged_rate([chain, pair, pair, pair]) == 0.25
    assert values == {"events": 4, "non_converged": 1, "non_converged_rate": 0.25, "tracks_misplaced": 1}


def test_non_converged_rate_needs_events():
    with pytest.raises(ValueError):
        non_converged_rate([])


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def sample_items():
    return [
        RegisterWrite(0x0004, 5),
        beat(1, 0, track(0), track(3)),
        Idle(2),
        beat(0, 1, track(40), track(40, index=0x123)),
        beat(0, 0, track(1), track(2)),
    ] + event_beats([track(-100), track(-99), track(-98)])


def test_case_round_trip():
    items = sample_items()
    case  = parse_case(format_case(items, label_depth=200))
    assert case.label_depth == 200
    assert case.items == items
    assert case.results == run_stream(items, 200).words
    assert case.registers[0x0014] == 1
    assert check_case(case) == []


def test_case_check_finds_a_changed_word():
    case             = parse_case(format_case(sample_items()))
    case.results[1] ^= 1 << 20
    assert check_case(case) == [f"result 1: case {case.results[1]:016x} "
                                f"model {case.results[1] ^ (1 << 20):016x}"]


@pytest.mark.parametrize("text", ["beat 2 0 0", "write 4", "depth 100", "beat 1 0 1" + "0" * 24,
                                  "trigger 1", "beat 1 0 00\ndepth 256"])
def test_case_rejects_bad_lines(text):
    with pytest.raises(ValueError):
        parse_case(text)


def test_command_line(tmp_path):
    inputs = tmp_path / "inputs.txt"
    inputs.write_text("# three events\n" + format_case(sample_items(), with_expected=False))

    def run(*arguments):
        return subprocess.run([sys.executable, "-m", "model", *arguments], cwd=REPOSITORY,
                              capture_output=True, text=True)

    complete = tmp_path / "case.txt"
    assert run("expect", str(inputs), "-o", str(complete)).returncode == 0
    checked = run("check", str(complete))
    assert checked.returncode == 0
    assert checked.stdout.startswith("PASS")

    lines = complete.read_text().splitlines()
    first = next(number for number, line in enumerate(lines) if line.startswith("result"))
    lines[first] = "result 0000000000000000"
    complete.write_text("\n".join(lines) + "\n")
    assert run("check", str(complete)).returncode == 1
    assert run("check", str(inputs)).returncode == 1

    figure = run("figures", str(complete))
    assert figure.returncode == 0
    assert "FIGURE non_converged_rate 0.0000" in figure.stdout
