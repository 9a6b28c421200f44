import argparse
import math
import os
import random

import addressing
import engine
import twiddle

# Steps of each case: (carrier is 1536, local AxC, weight bank, input kind, sections)
REFERENCE_SECTIONS = ((2, 48), (50, 24), (74, 16), (90, 8))
CASES = (
    (False, 0, 0, "noise", REFERENCE_SECTIONS),
    (False, 3, 1, "tone", ((0, 100),)),
    (False, 9, 0, "noise", ((0, 81), (81, 5), (86, 3), (90, 9), (99, 1))),
    (True, 1, 1, "noise", ((0, 75),)),
    (True, 7, 0, "tone", ((0, 45), (45, 27), (72, 2), (74, 1))),
    (True, 2, 1, "noise", ((3, 60), (63, 12))),
    (False, 4, 0, "noise", ((0, 25), (25, 50), (75, 20), (95, 4))),
    (False, 5, 1, "tone", ((0, 64), (64, 36))),
    (False, 6, 0, "noise", ((0, 90), (90, 10))),
    (False, 8, 1, "noise", ((0, 96),)),
    (False, 2, 0, "noise", ((0, 72), (72, 27))),
    (False, 3, 1, "tone", ((0, 80), (80, 18))),
    (False, 1, 0, "noise", ((0, 54), (54, 40), (94, 6))),
    (True, 0, 1, "noise", ((0, 30), (30, 32), (62, 12))),
    (True, 9, 0, "tone", ((0, 48), (48, 27))),
    (True, 5, 1, "noise", ((0, 45), (45, 15), (60, 15))),
    # 64 PRB across the 15 MHz carrier centre, which falls inside PRB 37
    (True, 4, 1, "noise", ((1, 64), (65, 10))),
)


def input_samples(size, kind, rng):
    if kind == "tone":
        frequency = rng.randrange(size)
        return [(round(32767 * math.cos(2 * math.pi * frequency * n / size)),
                 round(32767 * math.sin(2 * math.pi * frequency * n / size))) for n in range(size)]
    return [(max(-32768, min(32767, round(rng.gauss(0, 6000)))),
             max(-32768, min(32767, round(rng.gauss(0, 6000))))) for _ in range(size)]


def step_word(idft, n1536, prb_start, prb_count, axc, bank, exponent, load, load_image,
              expect_image, cycles, reference):
    word = int(idft) | (int(n1536) << 1) | (prb_start << 2) | (prb_count << 9) | (axc << 16)
    word |= (bank << 20) | (exponent << 21) | (int(load) << 27) | (int(reference) << 28)
    word |= (load_image << 32) | (expect_image << 40) | (cycles << 48)
    return word


def pair_map_vectors(rng):
    """Every despread length at three section starts, and subcarrier sections of any size."""
    lines = []
    for n1536 in (False, True):
        prbs = addressing.carrier(n1536)[1]
        sections = []
        for prb_count in addressing.IDFT_PRB_COUNTS:
            if prb_count <= prbs:
                for prb_start in sorted({0, rng.randrange(prbs - prb_count + 1), prbs - prb_count}):
                    sections.append((True, prb_start, prb_count))
        for _ in range(12):
            prb_count = rng.randrange(1, prbs + 1)
            sections.append((False, rng.randrange(prbs - prb_count + 1), prb_count))
        for time_domain, prb_start, prb_count in sections:
            for pair in range(6 * prb_count):
                bank, address = addressing.pair_word(n1536, time_domain, prb_start, prb_count,
                                                     pair)
                word = int(n1536) | (int(time_domain) << 1) | (prb_start << 2)
                word |= (prb_count << 9) | (pair << 16) | (bank << 26) | (address << 28)
                lines.append("%016x\n" % word)
    return lines


def image_lines(buffer):
    return ["%016x" % buffer[bank][address]
            for bank in range(addressing.BANKS) for address in range(addressing.WORDS_PER_BANK)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/engine")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=2)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    rng = random.Random(arguments.seed)

    table = twiddle.table_contents()
    weights = [[[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                 for _ in range(100)] for _ in range(16)] for _ in range(2)]
    images = []
    steps = []
    for n1536, axc, bank, kind, sections in CASES:
        assert 25 * axc + 24 < addressing.WORDS_PER_BANK, "local AxC beyond the weight store"
        size = addressing.carrier(n1536)[0]
        buffer = engine.new_buffer()
        for row in buffer:
            for address in range(len(row)):
                row[address] = rng.getrandbits(64)
        engine.write_time_samples(buffer, input_samples(size, kind, rng), n1536)
        load_image = len(images)
        images.append(image_lines(buffer))
        model = engine.Engine(table)
        exponent = model.fft(buffer, n1536)
        cycles, _ = addressing.job_cycles(addressing.fft_passes(n1536), arguments.lanes)
        images.append(image_lines(buffer))
        reference = sections == REFERENCE_SECTIONS
        steps.append(step_word(False, n1536, 0, 0, axc, bank, exponent, True, load_image,
                               len(images) - 1, cycles, reference))
        for prb_start, prb_count in sections:
            exponent = model.idft(buffer, n1536, prb_start, prb_count, weights[bank][axc])
            cycles, _ = addressing.job_cycles(
                addressing.idft_passes(prb_start, prb_count, n1536), arguments.lanes)
            images.append(image_lines(buffer))
            steps.append(step_word(True, n1536, prb_start, prb_count, axc, bank, exponent,
                                   False, 0, len(images) - 1, cycles, reference))

    with open(os.path.join(arguments.out, "table.hex"), "w") as handle:
        handle.write("".join("%08x\n" % entry for entry in table))
    with open(os.path.join(arguments.out, "weights.hex"), "w") as handle:
        for bank in range(2):
            for address in range(256):
                axc, group = divmod(address, 25)
                word = 0
                if axc < 16:
                    for offset in range(4):
                        real, imag = weights[bank][axc][4 * group + offset]
                        word |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * offset)
                handle.write("%032x\n" % word)
    with open(os.path.join(arguments.out, "images.hex"), "w") as handle:
        for lines in images:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "steps.hex"), "w") as handle:
        handle.write("".join("%016x\n" % word for word in steps))
    with open(os.path.join(arguments.out, "pair_map.hex"), "w") as handle:
        handle.writelines(pair_map_vectors(rng))
    print("%d steps, %d images" % (len(steps), len(images)))


if __name__ == "__main__":
    main()
