"""Patterns of the SEED timing trials from the reference model, for the smoke bench."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import block, draw, rs  # noqa: E402

FIRST_SEED = 0x12345679
SECOND_SEED = 0x2468ACE1


def pattern_line(label, pattern):
    pairs = " ".join("%d %d" % pair for pair in pattern.injected)
    return "%s %d %s" % (label, len(pattern.injected), pairs)


def send_flagged(model, tag, symbols):
    desc = block.descriptor(draw.FLAGGED, tag)
    outcome = None
    for w, data in enumerate(block.frame_words(symbols)):
        outcome = model.transfer(w == 0, w == block.WORDS - 1, desc, data)
    if outcome is None or outcome.uncorrectable or outcome.disagreements != 0:
        raise SystemExit("request %d did not pass its first check in the model" % tag)
    return outcome.patterns[-1]


def requests(second_write_early):
    # Only the order of the writes and the two registrations matters here, and
    # the pattern of a flagged request does not depend on the clean codeword.
    symbols = rs.encode([(7 * i + 3) % 1024 for i in range(rs.K)])
    model = block.Block()
    model.write(block.CONTROL, 1)
    model.write(block.SEED, FIRST_SEED)
    if second_write_early:
        model.write(block.SEED, SECOND_SEED)
    first = send_flagged(model, 1, symbols)
    if not second_write_early:
        model.write(block.SEED, SECOND_SEED)
    second = send_flagged(model, 2, symbols)
    return first, second


def main():
    lines = []

    # expected requests, second write at or after the last word, then before it
    late_x, late_y = requests(False)
    early_x, early_y = requests(True)
    lines.append(pattern_line("late.x", late_x))
    lines.append(pattern_line("late.y", late_y))
    lines.append(pattern_line("early.x", early_x))
    lines.append(pattern_line("early.y", early_y))

    # draws by seed, to name what a frame carried
    generator = draw.Generator(FIRST_SEED, draw.FIRST_MASK)
    lines.append(pattern_line("S1.1", draw.draw_pattern(generator, draw.FLAGGED)))
    lines.append(pattern_line("S1.2", draw.draw_pattern(generator, draw.FLAGGED)))
    generator = draw.Generator(SECOND_SEED, draw.FIRST_MASK)
    lines.append(pattern_line("S2.1", draw.draw_pattern(generator, draw.FLAGGED)))
    lines.append(pattern_line("S2.2", draw.draw_pattern(generator, draw.FLAGGED)))

    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()