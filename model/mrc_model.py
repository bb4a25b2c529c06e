"""Dipladenia-MRC reference model."""

from typing import NamedTuple

ROW_PIXELS = 2048
KEY_LIMIT = 32768
MAX_ACTIVE_EDGES = 32
OPEN_COUNT = 127
SQRT2_Q16 = 0x16A0A
VERSION = 0x0001
METAL_REVISION = 0x01

# Register offsets
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
FRAME_ROWS = 0x00C
PIXEL_SCALE = 0x010
RULE_WIDTH = (0x020, 0x024, 0x028, 0x02C)
RULE_SPACE = (0x030, 0x034, 0x038, 0x03C)
THRESHOLD = (0x040, 0x044, 0x048, 0x04C)
FIGURES_ACCEPTED = 0x080
FIGURES_REJECTED = 0x084
FIGURES_DROPPED = 0x088
ROWS = 0x08C
FRAMES = 0x090
RECORDS = 0x094
STALL_CYCLES = 0x098

COUNTERS = (FIGURES_ACCEPTED, FIGURES_REJECTED, FIGURES_DROPPED, ROWS, FRAMES, RECORDS,
            STALL_CYCLES)
WRITABLE = (CONTROL, STATUS, FRAME_ROWS, PIXEL_SCALE) + RULE_WIDTH + RULE_SPACE
READ_ONLY = (ID,) + THRESHOLD + COUNTERS

# AHB-Lite responses, as on ahb_hresp
OKAY = 0
ERROR = 1
WORD = 2

# CONTROL and STATUS bits
CONTROL_ENABLE = 0x01
CONTROL_APPLY = 0x02
CONTROL_SNAPSHOT = 0x04
CONTROL_CLEAR = 0x08
CONTROL_DISCARD = 0x10
STATUS_APPLIED = 0x001
STATUS_SNAPSHOT = 0x002
STATUS_THRESHOLDS_READY = 0x008
STATUS_NOT_CONFIGURED = 0x010
STATUS_REJECTED = 0x100
STATUS_DROPPED = 0x200

# Direction codes
H, V, DR, DL = 0, 1, 2, 3

OPCODE_TRAPEZOID = 0
OPCODE_EOF = 1

MASK32 = 0xFFFFFFFF


class StimulusError(Exception):
    """The stimulus would stall the figure stream forever."""


def response(offset, write):
    """ERROR for an unmapped offset or a write to a read-only register, else OKAY."""
    offset &= 0xFFC
    if offset in WRITABLE:
        return OKAY
    if offset in READ_ONLY and not write:
        return OKAY
    return ERROR


class Record(NamedTuple):
    row: int
    col: int
    dir: int
    kind: int
    length: int
    frame: int

    def pack(self):
        return ((self.row << 52) | (self.col << 40) | (self.dir << 38)
                | (self.kind << 37) | (self.length << 30)
                | ((self.frame % 64) << 24))


class Figure(NamedTuple):
    opcode: int
    top: int
    bottom: int
    left_x: int
    right_x: int
    left_slope: int
    right_slope: int


class Edge(NamedTuple):
    top: int
    last_row: int
    x_top: int
    slope: int
    sign: int


def ending_word(record, lanes=32):
    """Row and word index of the pixel word that ends a record's run."""
    if record.dir == H:
        return record.row, (record.col + 1) // lanes
    if record.dir == V:
        return record.row + 1, record.col // lanes
    if record.dir == DR:
        return record.row + 1, (record.col + 1) // lanes
    return record.row + 1, (record.col - 1) // lanes


# Figure word encoding

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def trapezoid_word(top, bottom, left_x, right_x, left_slope=0, right_slope=0,
                   opcode=OPCODE_TRAPEZOID, reserved=0):
    """Pack a figure word; x in Q12.4 pixels, slopes in Q8.12 pixels a row."""
    return (((opcode & 0xF) << 124) | ((top & 0xFFF) << 112)
            | ((bottom & 0xFFF) << 100) | ((left_x & 0xFFFF) << 84)
            | ((right_x & 0xFFFF) << 68) | ((left_slope & 0xFFFFF) << 48)
            | ((right_slope & 0xFFFFF) << 28) | (reserved & 0xFFFFFFF))


def eof_word(filler=0):
    return (OPCODE_EOF << 124) | (filler & ((1 << 124) - 1))


def decode_figure(word):
    return Figure(
        opcode=(word >> 124) & 0xF,
        top=(word >> 112) & 0xFFF,
        bottom=(word >> 100) & 0xFFF,
        left_x=(word >> 84) & 0xFFFF,
        right_x=(word >> 68) & 0xFFFF,
        left_slope=sign_extend(word >> 48, 20),
        right_slope=sign_extend(word >> 28, 20),
    )


# Geometry

def edge_key(edge, row):
    accumulator = (edge.x_top << 8) + edge.slope * (row - edge.top)
    return min(max(accumulator >> 8, 0), KEY_LIMIT)


def key_column(key):
    return (key + 7) >> 4


def render_row(edges, row):
    """Pixel values (0 or 1) of one row from the active edges."""
    steps = [0] * (ROW_PIXELS + 1)
    for edge in edges:
        steps[key_column(edge_key(edge, row))] += edge.sign
    pixels = [0] * ROW_PIXELS
    winding = 0
    for column in range(ROW_PIXELS):
        winding += steps[column]
        pixels[column] = 1 if winding > 0 else 0
    return pixels


def row_spans(pixels):
    """Maximal filled runs of a row as [start, end) pairs."""
    spans = []
    start = None
    for column, value in enumerate(pixels):
        if value and start is None:
            start = column
        elif not value and start is not None:
            spans.append((start, column))
            start = None
    if start is not None:
        spans.append((start, ROW_PIXELS))
    return spans


# Threshold conversion

def threshold(rule, scale, diagonal):
    rule &= 0xFFFF
    scale &= 0xFFFF
    if rule == 0:
        return 0
    if scale == 0:
        return 127
    numerator = rule << 24 if diagonal else rule << 8
    denominator = scale * SQRT2_Q16 if diagonal else scale
    return min(127, -(-numerator // denominator))


class Configuration(NamedTuple):
    frame_rows: int
    width: tuple
    space: tuple
    enable: bool
    discard: bool


class MrcModel:
    """Untimed model: register writes and figure words in, records out."""

    def __init__(self, lanes=32, keep_pixels=False):
        if ROW_PIXELS % lanes or 32 % lanes:
            raise ValueError("LANES must divide 2048 and 32")
        self.lanes = lanes
        self.keep_pixels = keep_pixels
        self.reset()

    # Resets

    def reset(self):
        self.reset_registers()
        self.reset_core()

    def reset_registers(self):
        self.control = 0
        self.frame_rows = 4096
        self.pixel_scale = 0x0100
        self.rule_width = [0, 0, 0, 0]
        self.rule_space = [0, 0, 0, 0]
        self.applied = False
        self.sticky_cleared = 0

    def reset_core(self):
        self.active = None
        self.waiting = None
        self.frame_open = False
        self.discarding = False
        self.frame_number = 0
        self.records = []
        self.records_base = 0
        self.frame_pixels = []
        self.accepted = 0
        self.rejected = 0
        self.dropped = 0
        self.rows = 0
        self.rows_built = 0
        self.rows_at_last_record = 0
        self.frames = 0
        self.sticky_rejected = False
        self.sticky_dropped = False
        self.applied = False

    # Registers

    def thresholds(self):
        """THRESHOLD_H, _V, _D, _A as read on the bus."""
        values = []
        for direction in range(4):
            diagonal = direction >= DR
            width = threshold(self.rule_width[direction], self.pixel_scale, diagonal)
            space = threshold(self.rule_space[direction], self.pixel_scale, diagonal)
            values.append(width | (space << 8))
        return values

    def access(self, offset, write, value=0, size=WORD):
        """One bus transfer: (response, read data). A transfer that ends in ERROR
        changes nothing and reads 0, and a write of another size than a word is ignored."""
        if response(offset, write) == ERROR:
            return ERROR, 0
        if not write:
            return OKAY, self.read(offset)
        if size == WORD:
            self.store(offset, value)
        return OKAY, 0

    def write(self, offset, value, size=WORD):
        """Register write; returns the bus response."""
        return self.access(offset, True, value, size)[0]

    def store(self, offset, value):
        offset &= 0xFFC
        value &= MASK32
        if offset == CONTROL:
            self.control = value & (CONTROL_ENABLE | CONTROL_DISCARD)
            if value & CONTROL_CLEAR:
                self.clear_counters()
            if value & CONTROL_APPLY:
                self.apply()
        elif offset == STATUS:
            if value & STATUS_REJECTED:
                self.sticky_rejected = False
            if value & STATUS_DROPPED:
                self.sticky_dropped = False
        elif offset == FRAME_ROWS:
            self.frame_rows = min(max(value & 0x1FFF, 1), 4096)
        elif offset == PIXEL_SCALE:
            self.pixel_scale = value & 0xFFFF
        elif offset in RULE_WIDTH:
            self.rule_width[RULE_WIDTH.index(offset)] = value & 0xFFFF
        elif offset in RULE_SPACE:
            self.rule_space[RULE_SPACE.index(offset)] = value & 0xFFFF

    def read(self, offset):
        """Register read data; an unmapped offset reads 0 (and answers ERROR)."""
        offset &= 0xFFC
        if offset == ID:
            return (VERSION << 16) | (METAL_REVISION << 8) | self.lanes
        if offset == CONTROL:
            return self.control
        if offset == STATUS:
            return self.status()
        if offset == FRAME_ROWS:
            return self.frame_rows
        if offset == PIXEL_SCALE:
            return self.pixel_scale
        if offset in RULE_WIDTH:
            return self.rule_width[RULE_WIDTH.index(offset)]
        if offset in RULE_SPACE:
            return self.rule_space[RULE_SPACE.index(offset)]
        if offset in THRESHOLD:
            return self.thresholds()[THRESHOLD.index(offset)]
        counters = {
            FIGURES_ACCEPTED: self.accepted,
            FIGURES_REJECTED: self.rejected,
            FIGURES_DROPPED: self.dropped,
            ROWS: self.rows,
            FRAMES: self.frames,
            RECORDS: len(self.records) - self.records_base,
            STALL_CYCLES: 0,
        }
        return counters.get(offset, 0) & MASK32

    def status(self):
        value = STATUS_THRESHOLDS_READY | STATUS_SNAPSHOT
        if self.applied:
            value |= STATUS_APPLIED
        if self.active is None:
            value |= STATUS_NOT_CONFIGURED
        if self.sticky_rejected:
            value |= STATUS_REJECTED
        if self.sticky_dropped:
            value |= STATUS_DROPPED
        return value

    def apply(self, control=None):
        """Capture the configuration; it becomes active between frames."""
        if control is not None:
            self.control = control & (CONTROL_ENABLE | CONTROL_DISCARD)
        widths = []
        spaces = []
        for value in self.thresholds():
            widths.append(value & 0x7F)
            spaces.append((value >> 8) & 0x7F)
        self.waiting = Configuration(
            frame_rows=self.frame_rows,
            width=tuple(widths),
            space=tuple(spaces),
            enable=bool(self.control & CONTROL_ENABLE),
            discard=bool(self.control & CONTROL_DISCARD),
        )
        self.applied = True

        # Switch at once between frames, so a discard starts before a later apply
        if self.between_frames():
            self.switch_configuration()

    def clear_counters(self):
        self.accepted = 0
        self.rejected = 0
        self.dropped = 0
        self.rows = 0
        self.frames = 0
        self.records_base = len(self.records)
        self.sticky_rejected = False
        self.sticky_dropped = False

    def counters(self):
        return {
            "accepted": self.accepted,
            "rejected": self.rejected,
            "dropped": self.dropped,
            "rows": self.rows,
            "frames": self.frames,
            "records": len(self.records) - self.records_base,
        }

    # Figure stream

    def between_frames(self):
        return not self.frame_open and not self.discarding

    def figure(self, word):
        if self.between_frames():
            self.switch_configuration()
        if self.between_frames():
            if self.active is None:
                raise StimulusError("figure word sent before any configuration")
            if not self.active.enable:
                raise StimulusError("figure word sent while the input is disabled")

        # Drop words up to and including the next end of frame
        if self.discarding:
            if (word >> 124) & 0xF == OPCODE_EOF:
                self.discarding = False
            return

        if not self.frame_open:
            self.open_frame()

        figure = decode_figure(word)
        if figure.opcode == OPCODE_EOF:
            self.build_rows(self.frame_config.frame_rows)
            self.close_frame()
        elif figure.opcode == OPCODE_TRAPEZOID:
            if self.check_trapezoid(figure):
                self.accept(figure)
            else:
                self.reject()
        else:
            self.reject()

    def switch_configuration(self):
        if self.waiting is None:
            return
        self.active = self.waiting
        self.waiting = None
        self.discarding = self.active.discard

    def open_frame(self):
        self.frame_open = True
        self.frame_config = self.active
        self.previous_top = None
        self.next_row = 0
        self.edge_table = []
        self.active_edges = []
        self.state_previous = None
        if self.keep_pixels:
            self.frame_pixels.append([])

    def close_frame(self):
        self.frame_open = False
        self.frames += 1
        self.frame_number += 1

    def check_trapezoid(self, figure):
        if self.previous_top is not None and figure.top < self.previous_top:
            return False
        if figure.top >= self.frame_config.frame_rows:
            return False
        if figure.bottom < figure.top:
            return False
        if figure.left_x > figure.right_x:
            return False
        return True

    def reject(self):
        self.rejected += 1
        self.sticky_rejected = True

    def accept(self, figure):
        self.accepted += 1
        self.previous_top = figure.top
        self.build_rows(figure.top)
        last_row = min(figure.bottom, self.frame_config.frame_rows - 1)
        self.edge_table.append((
            Edge(figure.top, last_row, figure.left_x, figure.left_slope, +1),
            Edge(figure.top, last_row, figure.right_x, figure.right_slope, -1),
        ))

    # Rows

    def build_rows(self, end_row):
        """Build every row before end_row that the figures seen so far fix."""
        while self.next_row < end_row:
            self.build_row(self.next_row)
            self.next_row += 1

    def build_row(self, row):
        self.active_edges = [edge for edge in self.active_edges if edge.last_row >= row]
        while self.edge_table and self.edge_table[0][0].top == row:
            pair = self.edge_table.pop(0)
            if len(self.active_edges) + 2 > MAX_ACTIVE_EDGES:
                self.dropped += 1
                self.sticky_dropped = True
            else:
                self.active_edges.extend(pair)
        pixels = render_row(self.active_edges, row)
        if self.keep_pixels:
            self.frame_pixels[-1].append(pixels)
        self.rows += 1
        self.rows_built += 1
        if self.scan_row(row, pixels):
            self.rows_at_last_record = self.rows_built

    def scan_row(self, row, pixels):
        """Run the four run trackers over one row and collect its records."""
        config = self.frame_config
        limits = [(config.space[d], config.width[d]) for d in range(4)]
        found = []

        def end_run(direction, end_column, row_p, column_p, value_p, count_p):
            if count_p < limits[direction][value_p]:
                record = Record(row_p, column_p, direction, 1 - value_p, count_p,
                                self.frame_number)
                found.append((end_column // self.lanes, direction, column_p, record))

        # Horizontal run
        counts_h = [OPEN_COUNT] * ROW_PIXELS
        for column in range(1, ROW_PIXELS):
            before = pixels[column - 1]
            if pixels[column] == before:
                counts_h[column] = min(counts_h[column - 1] + 1, OPEN_COUNT)
            else:
                end_run(H, column, row, column - 1, before, counts_h[column - 1])
                counts_h[column] = 1

        # Vertical and diagonal runs
        previous = self.state_previous
        counts = []
        for direction, column_step in ((V, 0), (DR, 1), (DL, -1)):
            direction_counts = [OPEN_COUNT] * ROW_PIXELS
            if previous is not None:
                pixels_p, counts_p = previous[0], previous[1][direction - 1]
                for column in range(ROW_PIXELS):
                    column_p = column - column_step
                    if column_p < 0 or column_p >= ROW_PIXELS:
                        continue
                    value_p = pixels_p[column_p]
                    if pixels[column] == value_p:
                        direction_counts[column] = min(counts_p[column_p] + 1, OPEN_COUNT)
                    else:
                        end_run(direction, column, row - 1, column_p, value_p,
                                counts_p[column_p])
                        direction_counts[column] = 1
            counts.append(direction_counts)
        self.state_previous = (pixels, counts)

        found.sort(key=lambda item: item[:3])
        self.records.extend(item[3] for item in found)
        return len(found)
