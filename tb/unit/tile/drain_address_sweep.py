import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import addressing  # noqa: E402


def sections():
    for n1536 in (0, 1):
        prbs = addressing.carrier(n1536)[1]
        for time_domain in (0, 1):
            counts = addressing.IDFT_PRB_COUNTS if time_domain else range(1, prbs + 1)
            for count in counts:
                for start in range(0, prbs - count + 1):
                    yield n1536, time_domain, start, count


def main():
    target = sys.argv[1]
    total = 0
    pairs = 0
    with open(target, "w") as out:
        for n1536, time_domain, start, count in sections():
            out.write("%d %d %d %d\n" % (n1536, time_domain, start, count))
            for pair in range(6 * count):
                bank, address = addressing.pair_word(n1536, time_domain, start, count, pair)
                out.write("%03x\n" % ((bank << 8) | address))
            total += 1
            pairs += 6 * count
    print("sections %d pairs %d" % (total, pairs))


if __name__ == "__main__":
    main()
