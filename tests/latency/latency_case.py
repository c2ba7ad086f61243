import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from cases import Case  # noqa: E402
from engine import INT32, INT64, LANE_BITS, LANES, Q16, Flit, element_width, join  # noqa: E402


class Tagged(Case):
    # Each lane slice carries a tag in its lowest 32 bits, so that the probes
    # can follow every flit from the pins to each lane port. The lowest bit
    # marks flits that the aligner takes without a wait.

    def __init__(self):
        super().__init__("latency", seed=17)
        self.count = 0

    def tagged(self, group, child, word, measured):
        self.count += 1
        element_type = self.engine.groups[group].element_type
        width = element_width(element_type)
        per_lane = LANE_BITS // width
        values = [self.random.randrange(-(1 << 16), 1 << 16) for _ in range(LANES * per_lane)]
        for lane in range(LANES):
            values[lane * per_lane] = (self.count << 3) | (lane << 1) | int(measured)
        return Flit(group, child, word, join(values, element_type))


def latency():
    case = Tagged()
    case.configure(0, range(16), 8, INT32)
    case.configure(1, range(4), 8, INT32)
    case.configure(2, range(4), 8, INT64)
    case.configure(3, range(2), 4, Q16)
    case.configure(4, range(4), 8, INT32)
    case.configure(5, range(4), 2, INT64)
    case.sync()

    case.label("aligned pairs at full rate")
    for child in range(8):
        for word in range(8):
            case.beat(case.tagged(0, child, word, True), case.tagged(0, child + 8, word, True))
    case.sync()

    case.label("stream 0 alone at full rate")
    for child in range(4):
        for word in range(8):
            case.beat(case.tagged(1, child, word, True), None)
    case.sync()

    case.label("stream 1 alone at full rate")
    for child in range(4):
        for word in range(8):
            case.beat(None, case.tagged(2, child, word, True))
    case.sync()

    case.label("spaced flits on both streams")
    for child in range(2):
        for word in range(4):
            flit = case.tagged(3, child, word, True)
            if word % 2:
                case.beat(None, flit, gap=3)
            else:
                case.beat(flit, None, gap=3)
    case.sync()

    # The flits below may wait for the other stream or for a bank, so they
    # count for the write and result bounds only.
    case.label("unaligned streams and one word back to back")
    for word in range(8):
        case.beat(case.tagged(4, 0, word, False), case.tagged(4, 1, (word + 3) % 8, False))
    for child in range(4):
        case.beat(case.tagged(5, child, 0, False))
    for word in range(8):
        case.beat(case.tagged(4, 2, word, False), case.tagged(5, word, 1, False) if word < 4 else None)
    for word in range(8):
        case.beat(None, case.tagged(4, 3, word, False))
    case.sync()
    case.registers(groups=range(6))
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True, help="folder for the case files")
    arguments = parser.parse_args()
    case = latency()
    stimulus, expected = case.files()
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "latency.stim.hex").write_text(stimulus)
    (arguments.out / "latency.expect.hex").write_text(expected)
    print(f"latency: {len(case.records)} records, {len(case.engine.outputs)} result flits")


if __name__ == "__main__":
    main()
