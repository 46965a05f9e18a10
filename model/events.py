"""Event reports and the report-ready source, from release 1.1."""

from tracker import FLAG_JUMP, FLAG_LOST, FLAG_NEW

EVENT_FLAGS = FLAG_NEW | FLAG_JUMP | FLAG_LOST


def is_event(flags, flags1=0):
    """A report is an event report when REPORT0's flags, or REPORT1's in the final revision, hold new, jump or lost."""
    return bool((flags | flags1) & EVENT_FLAGS)


class ReportFlags:
    """The register file's unread and event unread flags, event_ready and the register that report_ready carries.

    One call of cycle() is one core_clk cycle. A write of CONTROL gives the new event_ready.
    """

    def __init__(self):
        self.unread = False
        self.event_unread = False
        self.event_ready = False
        self.ready = False

    def cycle(self, report_write=False, event=False, read=False, control_write=None):
        unread = report_write or (self.unread and not read)
        event_unread = (report_write and event) or (self.event_unread and not read)
        event_ready = self.event_ready if control_write is None else bool(control_write)
        self.unread, self.event_unread, self.event_ready = unread, event_unread, event_ready
        self.ready = event_unread if event_ready else unread
        return self.ready

    def status(self, busy=False):
        return int(busy) | int(self.unread) << 1 | int(self.event_unread and self.event_ready) << 2

    def control(self, soft_reset=False):
        return int(soft_reset) | int(self.event_ready) << 1
