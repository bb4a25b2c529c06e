"""Records of the frame-rate bench from the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import mrc_model as mrc  # noqa: E402

FIGURES_PER_ROW = 16
FIGURE_PITCH = 128
RULE_WIDTH = 3
# (FRAME_ROWS, frames): one-row frames past the frame number's wrap, then 4 and 8 rows
CASES = ((1, 70), (4, 24), (8, 16))


def figure_width(frame, row, index):
    return 1 + ((frame + row + index) % 2)


def figure_left(index):
    return FIGURE_PITCH * index + 1


def main():
    parser = argparse.ArgumentParser(description="Check the frame-rate bench's records against the model")
    parser.add_argument("--lanes", type=int, choices=(16, 32), default=32)
    lanes = parser.parse_args().lanes
    model = mrc.MrcModel(lanes=lanes)
    assert model.write(mrc.RULE_WIDTH[0], RULE_WIDTH) == mrc.OKAY
    expected = []
    frame = 0
    for rows, frames in CASES:
        model.write(mrc.FRAME_ROWS, rows)
        model.write(mrc.CONTROL, mrc.CONTROL_ENABLE | mrc.CONTROL_APPLY)
        for _ in range(frames):
            for row in range(rows):
                for index in range(FIGURES_PER_ROW):
                    left = figure_left(index)
                    width = figure_width(frame, row, index)
                    model.figure(mrc.trapezoid_word(row, row, 16 * left, 16 * (left + width)))
                    column = left + width - 1
                    # row, column, direction, kind, length, frame; ending row and word
                    expected.append((row, column, 0, 0, width, frame, row, (column + 1) // lanes))
            model.figure(mrc.eof_word())
            frame += 1
    got = [(r.row, r.col, r.dir, r.kind, r.length, r.frame) + tuple(mrc.ending_word(r, lanes))
           for r in model.records]
    counters = model.counters()
    if counters["dropped"] or counters["rejected"]:
        print("frame_rate_model: the model dropped or rejected figures: {}".format(counters))
        return 1
    for i, (g, e) in enumerate(zip(got, expected)):
        if g != e:
            print("frame_rate_model: record {}: model {}, bench {}".format(i, g, e))
            return 1
    if len(got) != len(expected):
        print("frame_rate_model: the model gave {} records, the bench expects {}".format(len(got), len(expected)))
        return 1
    print("frame_rate_model: the model gives the bench's {} records of {} frames at {} lanes, in order"
          .format(len(got), frame, lanes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
