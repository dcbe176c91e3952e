# Testbench case generator

import argparse
import pathlib
import random
import time

import aerial_model as model
from aerial_model import Beat, header, job_packet, kernel_packet

FULL_SCALE = 32767
SMALL_WEIGHT = 4095
ROUNDING_HALF = 1 << 23
RING_JOB_ROWS = 136


def random_tap(generator):
    return (generator.randint(-FULL_SCALE - 1, FULL_SCALE), generator.randint(-FULL_SCALE - 1, FULL_SCALE))


def random_kernel(generator):
    return [[random_tap(generator) for b in range(model.KERNEL_SIZE)] for a in range(model.KERNEL_SIZE)]


def random_set(generator):
    kernels = [random_kernel(generator) for s in range(model.POINTS)]
    weights = [generator.randint(0, 65535) for s in range(model.POINTS)]
    return kernels, weights


def constant_kernel(tap):
    return [[tap] * model.KERNEL_SIZE for a in range(model.KERNEL_SIZE)]


def random_rows(generator, count, low=-128, high=127):
    return [[generator.randint(low, high) for c in range(model.MASK_WIDTH)] for r in range(count)]


def random_beats(generator, count):
    return [Beat(generator.getrandbits(128), False) for n in range(count)]


def with_last(beats):
    return beats[:-1] + [beats[-1]._replace(last=True)]


def without_last(beats):
    return beats[:-1] + [beats[-1]._replace(last=False)]


def workload(generator):
    kernels, weights = random_set(generator)

    # pin the tap range ends on point 0
    kernels[0][0][0] = (-FULL_SCALE - 1, FULL_SCALE)
    kernels[0][15][15] = (FULL_SCALE, -FULL_SCALE - 1)

    # bias point 15 so a few fields beside a bright edge clamp
    kernels[15] = [[(generator.randint(24576, FULL_SCALE), generator.randint(-4096, 4095))
                    for b in range(model.KERNEL_SIZE)] for a in range(model.KERNEL_SIZE)]
    first = random_rows(generator, 17)
    for row in first:
        row[56:] = [127] * 8
    second = random_rows(generator, 17)
    return kernel_packet(kernels, weights) + job_packet(first) + job_packet(second)


def stall(generator):
    return kernel_packet(*random_set(generator)) + job_packet(random_rows(generator, 20))


def biased(generator, chance, top):
    if generator.random() < chance:
        return generator.randint(0, top)
    return generator.randint(-top - 1, -1)


def square_root(value, bits):
    # lift an odd root one bit at a time, the value being 1 modulo 8
    root = 1
    for bit in range(3, bits):
        if (root * root - value) % (1 << (bit + 1)):
            root += 1 << (bit - 1)
    return root


def near_tie(generator, offset):
    """Tap whose power lies offset above half of 2^24, the offset being 2 modulo 8."""
    while True:
        real = generator.randrange(-FULL_SCALE, FULL_SCALE + 1, 2)
        root = square_root((ROUNDING_HALF + offset - real * real) % (1 << 24), 24)
        for candidate in (root, -root, root + ROUNDING_HALF, ROUNDING_HALF - root):
            imaginary = model.signed(candidate, 24)
            if -FULL_SCALE - 1 <= imaginary <= FULL_SCALE:
                return real, imaginary


def exact_tie(generator):
    # Parts of 2048 times an odd number give a power of exactly 2^23 modulo 2^24.
    return 2048 * generator.randrange(-15, 16, 2), 2048 * generator.randrange(-15, 16, 2)


def gaps(generator):
    # Skew the tap signs of each point and the sample signs along the row, so that fields
    # reach every top digit and some clamp. Small weights keep the intensities low.
    real_chance = [point / 15 for point in range(model.POINTS)]
    imaginary_chance = real_chance[:]
    generator.shuffle(real_chance)
    generator.shuffle(imaginary_chance)
    kernels = [[[(biased(generator, real_chance[point], FULL_SCALE),
                  biased(generator, imaginary_chance[point], FULL_SCALE))
                 for b in range(model.KERNEL_SIZE)] for a in range(model.KERNEL_SIZE)]
               for point in range(model.POINTS)]
    weights = [generator.randint(0, SMALL_WEIGHT) for point in range(model.POINTS)]
    chance = [abs(c % 48 - 24) / 24 for c in range(model.MASK_WIDTH)]
    rows = [[biased(generator, chance[c], 127) for c in range(model.MASK_WIDTH)] for r in range(18)]
    beats = kernel_packet(kernels, weights) + job_packet(rows)

    # Put powers just above, at and just below the rounding point in the taps K(0, j), and
    # zero the rest, so that every field is one tap. Full weights carry a change of one in
    # the rounded power through to the intensity.
    kernels = [constant_kernel((0, 0)) for point in range(model.POINTS)]
    for point in range(model.POINTS):
        for j in range(model.KERNEL_SIZE):
            kind = (point + j) % 3
            if kind == 0:
                tap = near_tie(generator, 2)
            elif kind == 1:
                tap = exact_tie(generator)
            else:
                tap = near_tie(generator, -6)
            kernels[point][model.KERNEL_SIZE - 1][model.KERNEL_SIZE - 1 - j] = tap

    # Give each pixel one sample of 1 or -1 in rows 0 and 1, 16 columns apart and offset
    # by 8 in row 1, so that each lane meets two taps of every point.
    rows = [[0] * model.MASK_WIDTH for r in range(17)]
    for c in range(0, model.MASK_WIDTH, 16):
        rows[0][c] = 1 if c % 32 else -1
        rows[1][c + 8] = -1 if c % 32 else 1
    return beats + kernel_packet(kernels, [65535] * model.POINTS) + job_packet(rows)


def reload(generator):
    first = kernel_packet(*random_set(generator)) + job_packet(random_rows(generator, 16))
    second = kernel_packet(*random_set(generator)) + job_packet(random_rows(generator, 17))
    return first + second


def impulse(generator):
    # Give every point real taps h(0, 0) and h(0, 1) = 2 h(0, 0), distinct between points.
    kernels = []
    for point in range(model.POINTS):
        kernel = constant_kernel((0, 0))
        kernel[0][0] = (4096 + 512 * point, 0)
        kernel[0][1] = (8192 + 1024 * point, 0)
        kernels.append(kernel)
    weights = [65535] * model.POINTS

    # Put the samples on row 15, the only row that meets h(0, *) in a 16-row job. The sample
    # at column 20 lands on pixels 5 and 6, the one at column 3 only on a mirrored image.
    rows = [[0] * model.MASK_WIDTH for r in range(16)]
    rows[15][20] = 100
    rows[15][3] = 60
    return kernel_packet(kernels, weights) + job_packet(rows)


def malformed(generator):
    beats = []

    # send a wrong signature, then an unknown type
    beats.append(Beat(header("job", 17).data ^ 0x100, True))
    beats.append(header(0x4C))
    beats += with_last([Beat(generator.getrandbits(128), False), header("job", 16),
                        Beat(generator.getrandbits(128), False)])

    # send too few rows, then a short kernel with a job behind it
    beats += [header("job", 15)] + with_last(random_beats(generator, 60))
    beats += with_last(kernel_packet(*random_set(generator))[:-1])
    beats += job_packet(random_rows(generator, 17))

    # load a kernel set and send an empty job
    beats += kernel_packet(*random_set(generator))
    beats.append(header("job", 16, last=True))

    # cut a job two beats into row 16
    beats += with_last(job_packet(random_rows(generator, 17))[:1 + 4 * 16 + 2])

    # run a job on by five beats, one shaped like a kernel header
    extra = random_beats(generator, 2) + [header("kernel")] + random_beats(generator, 2)
    beats += without_last(job_packet(random_rows(generator, 16))) + with_last(extra)

    # finish with a correct job
    beats += job_packet(random_rows(generator, 16))
    return beats


def midkernel(generator):
    first = kernel_packet(*random_set(generator)) + job_packet(random_rows(generator, 18))
    second = kernel_packet(*random_set(generator)) + job_packet(random_rows(generator, 16))
    return first + second


def saturation(generator):
    # Clamp both parts low on point 0, high and low on point 1, high on point 2.
    kernels = [constant_kernel((FULL_SCALE, FULL_SCALE)),
               constant_kernel((-FULL_SCALE - 1, FULL_SCALE)),
               constant_kernel((-FULL_SCALE - 1, -FULL_SCALE - 1))]
    kernels += [random_kernel(generator) for s in range(3, model.POINTS)]
    weights = [65535] * model.POINTS

    # fill columns 0 to 27 with -128 and the rest with small samples
    rows = random_rows(generator, 16, -16, 15)
    for row in rows:
        row[:28] = [-128] * 28
    return kernel_packet(kernels, weights) + job_packet(rows)


def reset_after(generator):
    return kernel_packet(*random_set(generator)) + job_packet(random_rows(generator, 16))


def presetn(generator):
    beats = kernel_packet(*random_set(generator))
    return beats + job_packet(random_rows(generator, 17)) + job_packet(random_rows(generator, 17))


def lengths(generator):
    beats = kernel_packet(*random_set(generator)) + job_packet(random_rows(generator, 16))

    # clear the set with a one-beat kernel packet
    beats.append(header("kernel", last=True))
    beats += job_packet(random_rows(generator, 16))

    # overrun a kernel packet by two beats, one shaped like a job header
    beats += without_last(kernel_packet(*random_set(generator)))
    beats += [header("job", 16), Beat(generator.getrandbits(128), True)]
    beats += job_packet(random_rows(generator, 16))

    # load a set and send job headers with too few rows
    beats += kernel_packet(*random_set(generator))
    beats.append(header("job", 3, last=True))
    beats += [header("job", 0)] + with_last(random_beats(generator, 8))

    # cut one job inside row 11 and one inside row 17
    beats += with_last(job_packet(random_rows(generator, 20))[:1 + 4 * 11 + 2])
    beats += with_last(job_packet(random_rows(generator, 20))[:1 + 4 * 17 + 3])

    # finish with a correct job
    beats += job_packet(random_rows(generator, 16))
    return beats


def ringfull(generator):
    return kernel_packet(*random_set(generator)) + job_packet(random_rows(generator, RING_JOB_ROWS))


def full_scale(generator):
    # Give every point the negative extreme tap in stored columns j = 0, 4, 8 and 12 only, so
    # that a pixel meets the mask only in columns of its own position modulo 4.
    stored = [[(-FULL_SCALE - 1, -FULL_SCALE - 1) if j % 4 == 0 else (0, 0)
               for j in range(model.KERNEL_SIZE)] for i in range(model.KERNEL_SIZE)]
    beats = kernel_packet([model.mirrored(stored)] * model.POINTS, [65535] * model.POINTS)

    # Put the extreme sample in one column of four, a different one in each of four jobs, so
    # that every beat of job w holds one clamped intensity, in word w
    for word in range(model.INTENSITIES_PER_BEAT):
        rows = [[-128 if c % 4 == word else 0 for c in range(model.MASK_WIDTH)] for r in range(16)]
        beats += job_packet(rows)

    # clamp every pixel of three rows
    return beats + job_packet([[-128] * model.MASK_WIDTH for r in range(18)])


def near_full_scale(generator):
    # Clamp the fields of points 0 and 1 at every pixel, each giving T = 2^31 - 2^15 - 32, and
    # give point 2 the one stored tap K(0, 0) whose field on a sample of -128 gives T = 65598.
    # Every intensity is then 2^32 - 2, one below full scale.
    single = constant_kernel((0, 0))
    single[model.KERNEL_SIZE - 1][model.KERNEL_SIZE - 1] = (-8195, 122)
    extreme = constant_kernel((-FULL_SCALE - 1, -FULL_SCALE - 1))
    kernels = [extreme, extreme, single] + [constant_kernel((0, 0))] * (model.POINTS - 3)
    beats = kernel_packet(kernels, [65535] * model.POINTS)
    return beats + job_packet([[-128] * model.MASK_WIDTH for r in range(17)])


CASES = [workload, stall, gaps, reload, impulse, malformed, midkernel, saturation, reset_after,
         presetn, lengths, ringfull]
FULL_SCALE_CASES = [full_scale, near_full_scale]


def full_words(beat):
    return {f for f in range(model.INTENSITIES_PER_BEAT)
            if beat.data >> (32 * f) & model.INTENSITY_MAX == model.INTENSITY_MAX}


def check_full_scale(name, result):
    """Stop when a full-scale case misses what the bench relies on."""
    words = [full_words(beat) for beat in result.beats]
    if name == "near_full_scale":
        highest = max(beat.data >> (32 * f) & model.INTENSITY_MAX
                      for beat in result.beats for f in range(model.INTENSITIES_PER_BEAT))
        if any(words) or highest != model.INTENSITY_MAX - 1:
            raise SystemExit(f"{name}: expected no full-scale word and 2^32 - 2 at most, "
                             f"got {sum(map(len, words))} full-scale words, highest {highest:08x}")
    elif name == "full_scale":
        start = 0
        for job, end in enumerate(job.out_beats for job in result.jobs):
            wanted = {job} if job < model.INTENSITIES_PER_BEAT else set(range(model.INTENSITIES_PER_BEAT))
            if end == start or any(positions != wanted for positions in words[start:end]):
                raise SystemExit(f"{name}: job {job} does not hold full-scale words in {sorted(wanted)} "
                                 f"of every beat")
            start = end


def beat_line(beat):
    return f"{int(beat.last):01x}{beat.data:032x}"


def write(path, title, lines):
    path.write_text("\n".join([title] + lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's stream cases.")
    parser.add_argument("--lanes", type=int, choices=(4, 5, 6), default=6)
    parser.add_argument("--full-scale", action="store_true",
                        help="build ERROR bit 6, FULL_SCALE, and write the flag's cases and checkpoints")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("tests/cases"))
    arguments = parser.parse_args()
    cases = CASES + FULL_SCALE_CASES if arguments.full_scale else CASES
    options = f"--lanes {arguments.lanes}" + (" --full-scale" if arguments.full_scale else "")

    start = time.time()
    for seed, case in enumerate(cases, 1):
        begin = time.time()
        stream = case(random.Random(seed))
        result = model.run(stream, arguments.lanes, arguments.full_scale)
        title = f"// Generated by model/gen_cases.py {options}, case {case.__name__}"

        # write the case files
        folder = arguments.out / case.__name__
        folder.mkdir(parents=True, exist_ok=True)
        write(folder / "stream.hex", title, [beat_line(beat) for beat in stream])
        write(folder / "expect.hex", title, [beat_line(beat) for beat in result.beats])
        write(folder / "regs.hex", title,
              [f"{value:08x}" for value in (result.error, result.rows_done, result.jobs_done)])
        counts = [len(stream), len(result.beats)]

        # With the flag, list the beats that raise a stream flag and the end of every job
        if arguments.full_scale:
            check_full_scale(case.__name__, result)
            write(folder / "flags.hex", title, [f"{beat:08x}{flags:02x}" for beat, flags in result.raised])
            write(folder / "jobs.hex", title,
                  [f"{job.end_beat:08x}{job.out_beats:08x}{job.error:08x}" for job in result.jobs])
            counts += [len(result.raised), len(result.jobs)]
        write(folder / "count.hex", title, [f"{count:08x}" for count in counts])

        # report the case
        saturated = sum(1 for beat in result.beats for f in range(4)
                        if beat.data >> (32 * f) & model.INTENSITY_MAX == model.INTENSITY_MAX)
        print(f"{case.__name__:15} {len(stream):5} beats in {len(result.beats):4} out "
              f"{result.rows_done:2} rows {result.jobs_done} jobs ERROR {result.error:02x} "
              f"clamped pixels {saturated:3}  {time.time() - begin:.1f} s", flush=True)
    print(f"wrote {len(cases)} cases for LANES {arguments.lanes} to {arguments.out} "
          f"in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
