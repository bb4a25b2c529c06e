"""Reference model self-checks."""

import os
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import mrc_model as mrc  # noqa: E402
from mrc_model import DL, DR, H, V, Record  # noqa: E402

PIXEL = 16
SLOPE_ONE = 4096
WIDTH = 0
SPACE = 1


def configured(frame_rows, width=(0, 0, 0, 0), space=(0, 0, 0, 0), scale=0x0100,
               lanes=32, control=0x3):
    model = mrc.MrcModel(lanes, keep_pixels=True)
    model.write(mrc.FRAME_ROWS, frame_rows)
    model.write(mrc.PIXEL_SCALE, scale)
    for direction in range(4):
        model.write(mrc.RULE_WIDTH[direction], width[direction])
        model.write(mrc.RULE_SPACE[direction], space[direction])
    model.write(mrc.CONTROL, control)
    return model


def rectangle(top, bottom, left, right):
    return mrc.trapezoid_word(top, bottom, left * PIXEL, right * PIXEL)


def check_records(actual, expected):
    """Compare two record lists, naming the first difference."""
    if len(actual) != len(expected):
        raise AssertionError("{} records, expected {}".format(len(actual), len(expected)))
    for index, (got, want) in enumerate(zip(actual, expected)):
        if got != want:
            raise AssertionError("record {}: {} != {}".format(index, got, want))


# Rendering

def test_pixel_rule_half_pixel_boundary():
    # Compare the key with the column centre: key <= 16c + 8 fills column c
    edge_in = mrc.Edge(0, 0, 100 * PIXEL + 8, 0, +1)
    edge_out = mrc.Edge(0, 0, 100 * PIXEL + 9, 0, +1)
    end = mrc.Edge(0, 0, 110 * PIXEL, 0, -1)
    assert mrc.row_spans(mrc.render_row([edge_in, end], 0)) == [(100, 110)]
    assert mrc.row_spans(mrc.render_row([edge_out, end], 0)) == [(101, 110)]


def test_crossed_edges_leave_no_fill():
    # Cross the left edge over the right one: the winding goes to -1, not fill
    model = configured(8)
    model.figure(mrc.trapezoid_word(0, 7, 100 * PIXEL, 110 * PIXEL,
                                    2 * SLOPE_ONE, -2 * SLOPE_ONE))
    model.figure(mrc.eof_word())
    spans = [mrc.row_spans(pixels) for pixels in model.frame_pixels[0]]
    assert spans[:4] == [[(100, 110)], [(102, 108)], [(104, 106)], []]
    assert spans[4:] == [[]] * 4


def test_key_clamp_and_floor():
    # Clamp a left edge that has moved past column 0 and a right edge past 2048
    left = mrc.Edge(0, 9, 2 * PIXEL, -SLOPE_ONE, +1)
    right = mrc.Edge(0, 9, 2046 * PIXEL, SLOPE_ONE, -1)
    assert mrc.edge_key(left, 5) == 0
    assert mrc.edge_key(right, 5) == mrc.KEY_LIMIT
    assert mrc.row_spans(mrc.render_row([left, right], 5)) == [(0, 2048)]

    # Floor a negative slope step: acc = 1600*256 - 1 gives key 1599
    edge = mrc.Edge(0, 9, 1600, -1, +1)
    assert mrc.edge_key(edge, 1) == 1599


def test_rectangle_widths():
    model = configured(8, width=(5, 5, 0, 0))
    model.figure(rectangle(2, 5, 100, 104))
    model.figure(mrc.eof_word())
    for row in range(8):
        spans = mrc.row_spans(model.frame_pixels[0][row])
        assert spans == ([(100, 104)] if 2 <= row <= 5 else [])
    expected = [Record(row, 103, H, WIDTH, 4, 0) for row in range(2, 6)]
    expected += [Record(5, column, V, WIDTH, 4, 0) for column in range(100, 104)]
    check_records(model.records, expected)
    assert model.counters() == {"accepted": 1, "rejected": 0, "dropped": 0,
                                "rows": 8, "frames": 1, "records": 8}


def test_wrong_expectation_fails():
    model = configured(8, width=(5, 5, 0, 0))
    model.figure(rectangle(2, 5, 100, 104))
    model.figure(mrc.eof_word())
    wrong = [Record(row, 103, H, WIDTH, 5, 0) for row in range(2, 6)]
    wrong += [Record(5, column, V, WIDTH, 4, 0) for column in range(100, 104)]
    try:
        check_records(model.records, wrong)
    except AssertionError as error:
        assert "record 0" in str(error)
    else:
        raise AssertionError("a wrong run length passed the comparison")


def crossed_insert_figures():
    return [
        mrc.trapezoid_word(0, 10, 1600, 2240),
        mrc.trapezoid_word(0, 12, 1656, 2008, -SLOPE_ONE, SLOPE_ONE),
        mrc.trapezoid_word(4, 8, 1596, 1800),
        mrc.eof_word(),
    ]


def test_crossed_insert_keys():
    # Advance the row-3 list to row 4 without sorting, as the merge sees it
    figures = [mrc.decode_figure(word) for word in crossed_insert_figures()[:2]]
    rectangle_left = mrc.Edge(0, 10, figures[0].left_x, 0, +1)
    rectangle_right = mrc.Edge(0, 10, figures[0].right_x, 0, -1)
    slanted_left = mrc.Edge(0, 12, figures[1].left_x, figures[1].left_slope, +1)
    slanted_right = mrc.Edge(0, 12, figures[1].right_x, figures[1].right_slope, -1)
    row3_order = [rectangle_left, slanted_left, slanted_right, rectangle_right]
    assert [mrc.edge_key(edge, 3) for edge in row3_order] == [1600, 1608, 2056, 2240]
    keys = [mrc.edge_key(edge, 4) for edge in row3_order]
    assert keys == [1600, 1592, 2072, 2240]

    # Show the compare vector is no thermometer code before the swap pass
    new_key = 1596
    assert [int(key > new_key) for key in keys] == [1, 0, 1, 1]

    # Sort with odd-even swap passes until a pass swaps nothing
    passes = 0
    while True:
        swapped = False
        for start in (0, 1):
            for index in range(start, len(keys) - 1, 2):
                if keys[index] > keys[index + 1]:
                    keys[index], keys[index + 1] = keys[index + 1], keys[index]
                    swapped = True
        passes += 1
        if not swapped:
            break
    vector = [int(key > new_key) for key in keys]
    assert vector == [0, 1, 1, 1]
    position = vector.index(1)
    keys.insert(position, new_key)
    assert keys == [1592, 1596, 1600, 2072, 2240]


def test_crossed_insert_renders_formula():
    model = configured(16)
    for word in crossed_insert_figures():
        model.figure(word)
    rows = model.frame_pixels[0]

    # Hand-worked columns: (key + 7) >> 4 for every edge of the row
    assert mrc.row_spans(rows[3]) == [(100, 140)]
    assert mrc.row_spans(rows[4]) == [(99, 140)]
    assert mrc.row_spans(rows[8]) == [(95, 140)]
    assert mrc.row_spans(rows[11]) == [(92, 136)]
    assert mrc.row_spans(rows[13]) == []

    # Compare every row with a direct winding count per pixel
    assert rows == direct_pixels(crossed_insert_figures()[:3], 16)


def direct_pixels(words, frame_rows):
    """Pixels from the figure words by a winding count per pixel, no edge list."""
    edges = []
    for word in words:
        figure = mrc.decode_figure(word)
        last_row = min(figure.bottom, frame_rows - 1)
        edges.append((figure.top, last_row, figure.left_x, figure.left_slope, +1))
        edges.append((figure.top, last_row, figure.right_x, figure.right_slope, -1))
    rows = []
    for row in range(frame_rows):
        keys = []
        for top, last_row, x_top, slope, sign in edges:
            if top <= row <= last_row:
                accumulator = x_top * 256 + slope * (row - top)
                keys.append((min(max(accumulator // 256, 0), 32768), sign))
        pixels = []
        for column in range(2048):
            winding = sum(sign for key, sign in keys if key <= 16 * column + 8)
            pixels.append(1 if winding > 0 else 0)
        rows.append(pixels)
    return rows


# Run rule and thresholds

def single_pixel(rule, row=2, column=5, frame_rows=5):
    # Give every threshold 127 (rule > 0 at scale 0) or 0 (rule 0)
    model = configured(frame_rows, width=(rule,) * 4, space=(rule,) * 4, scale=0)
    model.figure(rectangle(row, row, column, column + 1))
    model.figure(mrc.eof_word())
    return model


def test_threshold_127_reports_every_closed_run():
    model = single_pixel(1)
    assert model.thresholds() == [127 | (127 << 8)] * 4
    check_records(model.records, [
        Record(2, 5, H, WIDTH, 1, 0),
        Record(2, 5, V, WIDTH, 1, 0),
        Record(2, 5, DR, WIDTH, 1, 0),
        Record(2, 5, DL, WIDTH, 1, 0),
    ])


def test_threshold_0_reports_nothing():
    model = single_pixel(0)
    assert model.thresholds() == [0] * 4
    assert model.records == []


def test_open_runs_at_borders():
    # Touch the top row and column 0: those runs start open and never flag
    model = configured(4, width=(127,) * 4, space=(127,) * 4, scale=0)
    model.figure(rectangle(0, 0, 0, 1))
    model.figure(mrc.eof_word())
    assert model.records == []


def test_saturation_at_127():
    model = configured(3, width=(127, 0, 0, 0), scale=0)
    model.figure(rectangle(1, 1, 10, 136))
    model.figure(rectangle(1, 1, 200, 327))
    model.figure(mrc.eof_word())
    horizontal = [record for record in model.records if record.dir == H]
    check_records(horizontal, [Record(1, 135, H, WIDTH, 126, 0)])


def test_threshold_formula():
    # H/V: ceil(rule * 256 / scale); D/A: ceil(rule * 2^24 / (scale * 92682))
    assert mrc.threshold(5, 0x0100, False) == 5
    assert mrc.threshold(5, 0x0100, True) == 4          # 3.5355 rounds up
    assert mrc.threshold(8, 0x0180, False) == 6         # 5.333 rounds up
    assert mrc.threshold(8, 0x0180, True) == 4          # 3.7712 rounds up
    assert mrc.threshold(3, 0x0100, False) == 3         # exact, no round-up
    assert mrc.threshold(2, 0x0100, True) == 2          # 1.4142
    assert mrc.threshold(1, 0x0100, True) == 1          # 0.7071
    assert mrc.threshold(100, 0x0040, False) == 127     # 400 clamps
    assert mrc.threshold(3, 0, False) == 127
    assert mrc.threshold(0, 0, True) == 0
    assert mrc.threshold(0, 0x0100, False) == 0
    assert mrc.threshold(0xFFFF, 0xFFFF, True) == 127   # 181.02 clamps
    assert mrc.threshold(300, 0xFFFF, True) == 1        # 0.83 rounds up
    assert mrc.threshold(5, 0x10100, False) == 5        # scale is 16 bits wide

    model = mrc.MrcModel()
    model.write(mrc.PIXEL_SCALE, 0x0180)
    model.write(mrc.RULE_WIDTH[0], 8)
    model.write(mrc.RULE_SPACE[0], 3)
    model.write(mrc.RULE_WIDTH[3], 8)
    assert model.read(mrc.THRESHOLD[0]) == 6 | (2 << 8)
    assert model.read(mrc.THRESHOLD[3]) == 4


def line_walk_records(pixels, width, space):
    """Records found by walking every line of each direction from its first pixel."""
    rows = len(pixels)
    found = set()
    for direction, (row_step, column_step) in enumerate(((0, 1), (1, 0), (1, 1), (1, -1))):
        starts = set()
        for row in range(rows):
            for column in range(2048):
                before_row, before_column = row - row_step, column - column_step
                if not (0 <= before_row < rows and 0 <= before_column < 2048):
                    starts.add((row, column))
        for row, column in starts:
            line = []
            while 0 <= row < rows and 0 <= column < 2048:
                line.append((row, column))
                row, column = row + row_step, column + column_step
            start = 0
            while start < len(line):
                end = start
                value = pixels[line[start][0]][line[start][1]]
                while end + 1 < len(line) and pixels[line[end + 1][0]][line[end + 1][1]] == value:
                    end += 1
                if start > 0 and end + 1 < len(line):
                    length = min(end - start + 1, 127)
                    limit = width[direction] if value else space[direction]
                    if length < limit:
                        last_row, last_column = line[end]
                        found.add((last_row, last_column, direction, 1 - value, length))
                start = end + 1
    return found


def test_run_rule_against_line_walk():
    import random
    generator = random.Random(7)
    width, space = (4, 6, 3, 5), (3, 2, 5, 4)
    model = configured(20, width=width, space=space)
    figures = []
    for _ in range(14):
        top = generator.randrange(20)
        left = generator.randrange(0, 1900 * PIXEL)
        figures.append(mrc.trapezoid_word(
            top, top + generator.randrange(0, 12), left,
            left + generator.randrange(0, 120 * PIXEL),
            generator.randint(-2 * SLOPE_ONE, 2 * SLOPE_ONE),
            generator.randint(-2 * SLOPE_ONE, 2 * SLOPE_ONE)))
    figures.sort(key=lambda word: mrc.decode_figure(word).top)
    figures.append(mrc.trapezoid_word(3, 19, 0, 200 * PIXEL))
    figures.sort(key=lambda word: mrc.decode_figure(word).top)
    for word in figures + [mrc.eof_word()]:
        model.figure(word)
    assert model.dropped == 0
    assert model.frame_pixels[0] == direct_pixels(figures, 20)

    # Diagonal rules convert through the pixel step, so take the thresholds in use
    config = model.frame_config
    assert (config.width, config.space) == ((4, 6, 3, 4), (3, 2, 4, 3))
    walked = line_walk_records(model.frame_pixels[0], config.width, config.space)
    modelled = {tuple(record[:5]) for record in model.records}
    assert len(model.records) == len(modelled) > 50
    assert modelled == walked


# Figure checks and frames

def test_rejections_and_drop():
    model = configured(16, width=(0, 0, 0, 0))
    model.figure(rectangle(2, 4, 100, 140))
    model.figure(rectangle(1, 3, 200, 240))                       # out of order
    model.figure(rectangle(16, 18, 300, 340))                     # top past frame
    model.figure(rectangle(3, 3, 300, 340))                       # order vs accepted
    model.figure(mrc.trapezoid_word(5, 4, 400 * PIXEL, 440 * PIXEL))      # bottom < top
    model.figure(mrc.trapezoid_word(6, 8, 500 * PIXEL + 1, 500 * PIXEL))  # left > right
    model.figure(mrc.trapezoid_word(6, 8, 0, 16, opcode=2))
    model.figure(mrc.trapezoid_word(6, 8, 0, 16, opcode=15))
    for index in range(16):
        model.figure(rectangle(8, 9, 100 * index, 100 * index + 50))
    model.figure(rectangle(8, 8, 1700, 1702))                     # 33rd edge
    model.figure(rectangle(10, 30, 1800, 1810))                   # clipped
    model.figure(rectangle(11, 11, 1900, 1900))                   # zero width
    model.figure(mrc.eof_word())
    assert (model.accepted, model.rejected, model.dropped) == (21, 6, 1)
    assert mrc.row_spans(model.frame_pixels[0][8])[-1] == (1500, 1550)
    assert mrc.row_spans(model.frame_pixels[0][15]) == [(1800, 1810)]
    assert model.status() & (mrc.STATUS_REJECTED | mrc.STATUS_DROPPED)
    model.write(mrc.STATUS, mrc.STATUS_REJECTED)
    assert not model.status() & mrc.STATUS_REJECTED


def test_empty_frames_and_frame_number():
    model = configured(1, width=(3, 0, 0, 0))
    for _ in range(65):
        model.figure(rectangle(0, 0, 10, 12))
        model.figure(mrc.eof_word())
    model.figure(mrc.eof_word())
    assert model.frames == 66 and model.rows == 66
    assert [record.frame for record in model.records] == list(range(65))
    assert (model.records[64].pack() >> 24) & 0x3F == 0
    assert (model.records[63].pack() >> 24) & 0x3F == 63


def test_record_packing():
    record = Record(0x123, 0x7FF, DL, SPACE, 126, 70)
    assert record.pack() == ((0x123 << 52) | (0x7FF << 40) | (3 << 38) | (1 << 37)
                             | (126 << 30) | (6 << 24))


def test_configuration_waits_for_next_frame():
    model = configured(8, width=(5, 0, 0, 0))
    model.figure(rectangle(1, 1, 100, 104))
    model.write(mrc.RULE_WIDTH[0], 3)
    model.write(mrc.FRAME_ROWS, 4)
    model.write(mrc.CONTROL, 0x3)
    model.figure(rectangle(6, 6, 200, 204))
    model.figure(mrc.eof_word())
    model.figure(rectangle(1, 1, 100, 104))
    model.figure(rectangle(6, 6, 200, 204))
    model.figure(mrc.eof_word())
    assert model.records == [Record(1, 103, H, WIDTH, 4, 0), Record(6, 203, H, WIDTH, 4, 0)]
    assert (model.rows, model.rejected) == (12, 1)


def test_discard_drops_one_frame():
    model = configured(4, width=(5, 0, 0, 0))
    model.write(mrc.CONTROL, 0x13)
    model.figure(rectangle(1, 1, 100, 104))
    model.figure(mrc.trapezoid_word(0, 0, 0, 0, opcode=9))
    model.figure(mrc.eof_word())
    model.figure(rectangle(2, 2, 100, 104))
    model.figure(mrc.eof_word())
    assert model.records == [Record(2, 103, H, WIDTH, 4, 0)]
    assert (model.accepted, model.rejected, model.frames) == (1, 0, 1)


def test_discard_runs_while_disabled():
    # Discard the frame with enable at 0, then enable and go on
    model = configured(4, width=(5, 0, 0, 0))
    model.write(mrc.CONTROL, 0x12)
    model.figure(rectangle(1, 1, 100, 104))
    model.figure(mrc.eof_word())
    try:
        model.figure(mrc.eof_word())
    except mrc.StimulusError:
        pass
    else:
        raise AssertionError("figure accepted while disabled")
    model.write(mrc.CONTROL, 0x3)
    model.figure(rectangle(2, 2, 100, 104))
    model.figure(mrc.eof_word())
    assert model.records == [Record(2, 103, H, WIDTH, 4, 0)]
    assert (model.accepted, model.frames) == (1, 1)


def test_discard_config_is_not_replaced_between_frames():
    # A discarding configuration counts as an open frame, so a later apply waits
    model = configured(4, width=(5, 0, 0, 0))
    model.write(mrc.CONTROL, 0x13)
    model.write(mrc.RULE_WIDTH[0], 3)
    model.write(mrc.CONTROL, 0x3)
    model.figure(rectangle(1, 1, 100, 102))
    model.figure(mrc.eof_word())
    model.figure(rectangle(1, 1, 100, 102))
    model.figure(mrc.eof_word())
    assert model.records == [Record(1, 101, H, WIDTH, 2, 0)]


def test_figure_before_configuration_is_an_error():
    model = mrc.MrcModel()
    try:
        model.figure(mrc.eof_word())
    except mrc.StimulusError:
        pass
    else:
        raise AssertionError("figure accepted without configuration")
    disabled = configured(4, control=0x2)
    try:
        disabled.figure(mrc.eof_word())
    except mrc.StimulusError:
        pass
    else:
        raise AssertionError("figure accepted while disabled")


def test_lanes_change_only_the_order():
    # Put a V record at columns 5..8 and an H record at column 23 in row 3
    words = [rectangle(0, 2, 5, 9), rectangle(3, 5, 20, 24)]
    results = []
    for lanes in (32, 16):
        model = configured(16, width=(5, 5, 5, 5), space=(3, 3, 3, 3), lanes=lanes)
        for word in words + [mrc.eof_word()]:
            model.figure(word)
        results.append(model.records)
    assert sorted(results[0]) == sorted(results[1])
    assert results[0] != results[1]
    for lanes, records in zip((32, 16), results):
        order = [mrc.ending_word(record, lanes) + (record.dir, record.col)
                 for record in records]
        assert order == sorted(order)


# Register access

MAPPED = (mrc.ID, mrc.CONTROL, mrc.STATUS, mrc.FRAME_ROWS, mrc.PIXEL_SCALE) \
    + mrc.RULE_WIDTH + mrc.RULE_SPACE + mrc.THRESHOLD + mrc.COUNTERS
UNMAPPED_EDGES = (0x014, 0x01C, 0x050, 0x07C, 0x09C, 0xFFC)


def register_state(model):
    """Every mapped register as read, with what the core holds."""
    reads = {offset: model.read(offset) for offset in MAPPED}
    return reads, model.waiting, model.active, model.counters(), len(model.records)


def busy_model():
    # Leave sticky bits, counters and rules that an erroring write could disturb
    model = configured(4, width=(3, 0, 0, 0))
    model.figure(rectangle(1, 1, 100, 102))
    model.figure(mrc.trapezoid_word(0, 0, 0, 16, opcode=2))
    model.figure(mrc.eof_word())
    model.write(mrc.PIXEL_SCALE, 0x0180)
    model.write(mrc.RULE_SPACE[2], 9)
    model.write(mrc.CONTROL, mrc.CONTROL_ENABLE | mrc.CONTROL_DISCARD)
    return model


def test_id_shows_metal_revision():
    assert mrc.MrcModel(16).access(mrc.ID, False) == (mrc.OKAY, 0x0001_0110)
    assert mrc.MrcModel(32).read(mrc.ID) == 0x0001_0120


def test_error_table():
    # Count the listed offsets, then the edges of each unmapped range
    words = range(0, 0x1000, 4)
    assert sum(mrc.response(offset, False) for offset in words) == 1000
    assert sum(mrc.response(offset, True) for offset in words) == 1012
    for offset in UNMAPPED_EDGES:
        assert mrc.response(offset, False) == mrc.response(offset, True) == mrc.ERROR
    for offset in (0x010, 0x020, 0x04C, 0x080, 0x098):
        assert mrc.response(offset, False) == mrc.OKAY
    for offset in mrc.READ_ONLY:
        assert (mrc.response(offset, False), mrc.response(offset, True)) == (mrc.OKAY, mrc.ERROR)
    for offset in mrc.WRITABLE:
        assert mrc.response(offset + 3, True) == mrc.OKAY


def test_mapped_accesses_end_okay():
    model = busy_model()
    for size in (0, 1, 2):
        for offset in MAPPED:
            assert model.access(offset + (3 if size == 0 else 0), False, size=size) \
                == (mrc.OKAY, model.read(offset))
    assert model.write(mrc.FRAME_ROWS, 0) == mrc.OKAY
    assert model.read(mrc.FRAME_ROWS) == 1


def test_erroring_accesses_change_nothing():
    model = busy_model()
    before = register_state(model)
    assert before[0][mrc.STATUS] & (mrc.STATUS_APPLIED | mrc.STATUS_REJECTED)
    assert before[0][mrc.THRESHOLD[2]] != 0
    for size in (0, 1, 2):
        for offset in mrc.READ_ONLY + tuple(range(0x014, 0x020, 4)) + tuple(range(0x050, 0x080, 4)) \
                + tuple(range(0x09C, 0x1000, 4)):
            assert model.write(offset, 0xFFFFFFFF, size) == mrc.ERROR
            if offset not in mrc.READ_ONLY:
                assert model.access(offset, False, size=size) == (mrc.ERROR, 0)
    assert register_state(model) == before


def test_narrow_writes_are_ignored():
    model = busy_model()
    before = register_state(model)
    for size in (0, 1):
        for offset in mrc.WRITABLE:
            assert model.write(offset, 0xFFFFFFFF, size) == mrc.OKAY
    assert register_state(model) == before

    # The comparison sees a word write that goes through
    assert model.write(mrc.STATUS, mrc.STATUS_REJECTED) == mrc.OKAY
    assert register_state(model) != before


# Generated cases

def test_generated_cases_are_current():
    import gen_cases
    case_dir = os.path.join(ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        for build in gen_cases.CASES:
            case = build()
            case.write_files(scratch)
            for suffix in (".stim.hex", ".exp.hex"):
                name = case.name + suffix
                with open(os.path.join(scratch, name)) as fresh:
                    with open(os.path.join(case_dir, name)) as committed:
                        assert fresh.read() == committed.read(), name + " is stale"


def test_corrupted_expectation_is_caught():
    import gen_cases
    case = gen_cases.case_short()
    path = os.path.join(ROOT, "tests", "cases", "short.exp.hex")
    with open(path) as handle:
        lines = [line.strip() for line in handle if not line.startswith("//")]
    values = [int(line, 16) for line in lines]
    assert values[0] == len(case.model.records)
    assert values[1:] == [record.pack() for record in case.model.records]
    values[3] ^= 1 << 30
    assert values[1:] != [record.pack() for record in case.model.records]


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("FAIL {}: {}".format(name, error))
        else:
            passed += 1
            print("ok   {}".format(name))
    print("{} passed, {} failed".format(passed, failed))
    sys.exit(1 if failed else 0)
