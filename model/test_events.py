from pathlib import Path

import pytest

from events import ReportFlags, is_event
from tracker import FLAG_DETECT, FLAG_HELD, FLAG_JUMP, FLAG_LOST, FLAG_NEW, FLAG_PROCESSED, FLAG_SKIPPED, FLAG_VALID

ROOT = Path(__file__).resolve().parents[1]


@pytest.mark.parametrize("flags, flags1, expected", [
    (FLAG_VALID | FLAG_NEW, 0, True),
    (FLAG_VALID | FLAG_JUMP, 0, True),
    (FLAG_LOST, 0, True),
    (FLAG_VALID | FLAG_HELD | FLAG_DETECT | FLAG_PROCESSED | FLAG_SKIPPED, 0, False),
    (FLAG_VALID, FLAG_NEW | FLAG_VALID, True),
    (FLAG_VALID, FLAG_PROCESSED | FLAG_SKIPPED, False),
])
def test_event_flags(flags, flags1, expected):
    assert is_event(flags, flags1) == expected


def test_event_ready_zero_follows_unread():
    flags = ReportFlags()
    for report_write, event, read in [(1, 1, 0), (0, 0, 0), (0, 0, 1), (1, 0, 0), (1, 1, 1), (0, 0, 1)]:
        flags.cycle(bool(report_write), bool(event), bool(read))
        assert flags.ready == flags.unread
        assert flags.status() >> 2 == 0


def test_same_cycle_event_write_wins():
    flags = ReportFlags()
    flags.cycle(control_write=1)
    flags.cycle(report_write=True, event=True)
    flags.cycle(report_write=True, event=True, read=True)
    assert flags.ready and flags.event_unread and flags.unread
    assert flags.status() == 0b110


def test_plain_report_over_unread_event_keeps_ready():
    flags = ReportFlags()
    flags.cycle(control_write=1)
    flags.cycle(report_write=True, event=True)
    flags.cycle(report_write=True, event=False)
    assert flags.ready
    flags.cycle(read=True)
    assert not flags.ready and not flags.unread


def test_event_ready_changes():
    flags = ReportFlags()
    flags.cycle(report_write=True, event=False)
    assert flags.ready
    flags.cycle(control_write=1)
    assert not flags.ready
    flags.cycle(control_write=0)
    assert flags.ready
    flags.cycle(report_write=True, event=True)
    for value in (1, 0, 1):
        flags.cycle(control_write=value)
        assert flags.ready
    assert flags.control() == 0b10


def test_tracking_case_has_event_reports():
    """The bench's event runs rely on the tracking case giving event and plain reports."""
    lines = (ROOT / "tests" / "cases" / "tracking" / "expect.hex").read_text().split()
    flags = [int(line, 16) >> 24 & 0xFF for line in lines]
    assert any(is_event(value) for value in flags)
    assert any(not is_event(value) for value in flags)
