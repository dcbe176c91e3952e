# Reference model self-test

import random
import sys
import time

import aerial_model as model

LANES = 4
ZERO_KERNEL = [[(0, 0)] * model.KERNEL_SIZE for _ in range(model.KERNEL_SIZE)]
results = {"passed": 0, "failed": 0}


def check(name, condition):
    outcome = "passed" if condition else "failed"
    results[outcome] += 1
    print(f"{outcome:6}  {name}", flush=True)


def blank_rows(count):
    return [[0] * model.MASK_WIDTH for _ in range(count)]


def single_point(taps, weight):
    """Point 0 carries the given natural-order taps and weight, the rest are zero."""
    kernel = [row[:] for row in ZERO_KERNEL]
    for (a, b), tap in taps.items():
        kernel[a][b] = tap
    kernels = [kernel] + [ZERO_KERNEL] * (model.POINTS - 1)
    weights = [weight] + [0] * (model.POINTS - 1)
    return kernels, weights


def nonzero(rows):
    return {(y, x): value for y, row in enumerate(rows) for x, value in enumerate(row) if value}


def test_rounding():
    check("rne drops exact quotients unchanged", model.rne(48, 4) == 3)
    check("rne rounds a tie down to even", model.rne(8, 4) == 0 and model.rne(40, 4) == 2)
    check("rne rounds a tie up to even", model.rne(24, 4) == 2 and model.rne(56, 4) == 4)
    check("rne rounds above and below half", model.rne(9, 4) == 1 and model.rne(7, 4) == 0)


def test_clamp():
    check("sat28 keeps the range ends",
          model.sat28(-(1 << 27)) == -(1 << 27) and model.sat28((1 << 27) - 1) == (1 << 27) - 1)
    check("sat28 clamps past the ends",
          model.sat28(1 << 27) == (1 << 27) - 1 and model.sat28(-(1 << 27) - 1) == -(1 << 27))


def test_impulse():
    # Sample 100 at mask (15, 20) meets h(0, 0) = 3000 + 4000j at output (0, 5).
    # P = 2.5e11, Q = 14901 and Q * 32768 / 65536 = 7450.5, a tie that rounds to 7450.
    kernels, weights = single_point({(0, 0): (3000, 4000)}, 32768)
    rows = blank_rows(16)
    rows[15][20] = 100
    check("one point impulse gives 7450 at pixel 5",
          nonzero(model.image(rows, kernels, weights, LANES)) == {(0, 5): 7450})


def test_orientation():
    # Place an L-shaped kernel and expect the same L in the image, shifted by the impulse.
    shape = {(0, 0): (4096, 0), (0, 1): (8192, 0), (1, 0): (12288, 0)}
    kernels, weights = single_point(shape, 65535)
    rows = blank_rows(20)
    rows[17][30] = 64
    expected = {(17 + a - 15, 30 + b - 15): model.weighted_power(64 * tap[0], 0, 65535)
                for (a, b), tap in shape.items()}
    got = nonzero(model.image(rows, kernels, weights, LANES))
    check("asymmetric kernel images the right way round", got == expected)
    check("stronger tap lands right of and below the first", got[(3, 15)] > got[(2, 16)] > got[(2, 15)])


def test_convolution():
    # Compare one unclamped field with the convolution (m * h)(y + 15, x + 15).
    generator = random.Random(7)
    kernel = [[(generator.randint(-999, 999), generator.randint(-999, 999))
               for b in range(model.KERNEL_SIZE)] for a in range(model.KERNEL_SIZE)]
    rows = [[generator.randint(-128, 127) for c in range(model.MASK_WIDTH)] for r in range(18)]
    y, x = 2, 9
    real = sum(rows[y + 15 - a][x + 15 - b] * kernel[a][b][0]
               for a in range(model.KERNEL_SIZE) for b in range(model.KERNEL_SIZE))
    imaginary = sum(rows[y + 15 - a][x + 15 - b] * kernel[a][b][1]
                    for a in range(model.KERNEL_SIZE) for b in range(model.KERNEL_SIZE))
    window = model.padded_window(rows, y, LANES)
    check("field equals the convolution 15 rows and columns in",
          model.field(window, x, model.stored_taps(kernel)) == (real, imaginary))


def test_extreme_field():
    taps = [(32767, 32767)] * model.TAPS
    window = [[-128] * 16 for _ in range(16)]
    real, imaginary = model.field(window, 0, taps)
    check("field clamps to -2^27 on both parts", real == imaginary == -(1 << 27))
    check("extreme field gives T = 2^31 - 2^15",
          model.weighted_power(real, imaginary, 65535) == (1 << 31) - (1 << 15))


def test_stream():
    kernels, weights = single_point({(0, 0): (3000, 4000), (2, 5): (-700, 1200)}, 40000)
    rows = blank_rows(17)
    rows[15][20] = 100
    rows[16][9] = -37
    expected = [beat for row in model.image(rows, kernels, weights, LANES)
                for beat in model.result_beats(row)]
    result = model.run(model.kernel_packet(kernels, weights) + model.job_packet(rows), LANES)
    check("stream output matches the arithmetic", result.beats == expected)
    check("stream counts rows and jobs without errors",
          (result.error, result.rows_done, result.jobs_done) == (0, 2, 1))

    # Send a job with no kernel, then a kernel header with TLAST and a job with too few rows.
    stream = (model.job_packet(rows) + [model.header("kernel", last=True)]
              + model.job_packet(rows[:15]))
    result = model.run(stream, LANES)
    check("stream flags NO_KERNEL, KERNEL_LENGTH and JOB_ROWS",
          result.error == model.NO_KERNEL | model.KERNEL_LENGTH | model.JOB_ROWS
          and not result.beats)


def test_wrong_input():
    # Load the natural-order kernel as if it were stored and expect the comparison to fail.
    shape = {(0, 0): (4096, 0), (0, 1): (8192, 0)}
    kernels, weights = single_point(shape, 65535)
    rows = blank_rows(16)
    rows[15][20] = 64
    expected = [beat for row in model.image(rows, kernels, weights, LANES)
                for beat in model.result_beats(row)]
    wrong = [model.mirrored(kernel) for kernel in kernels]
    result = model.run(model.kernel_packet(wrong, weights) + model.job_packet(rows), LANES)
    check("mirrored kernel load is caught", result.beats != expected)


def test_registers():
    check("ID of release 1.4 holds map version 1 and LANES", model.identity(6) == 0x41494716)
    check("ID at map version 0 reads as in releases 1.0 to 1.3",
          model.identity(4, map_version=0) == 0x41494704 and model.identity(6, map_version=0) == 0x41494706)
    check("REVISION holds the base revision above the metal revision",
          model.revision(0) == 0x100 and model.revision(3) == 0x103 and model.revision(0xA5, base=2) == 0x2A5)
    check("STATUS bit 3 is there from metal revision 1, and not in releases 1.0 to 1.4",
          model.status_bits(map_version=0) == 0x7 and model.status_bits(metal=0) == 0x7
          and model.status_bits(metal=1) == 0xF and model.revision(1) == 0x101)
    for name, call in (("LANES 16", lambda: model.identity(16)), ("metal revision 256", lambda: model.revision(256)),
                       ("base revision 2 in STATUS", lambda: model.status_bits(metal=1, base=2))):
        try:
            call()
            check(f"{name} is refused", False)
        except ValueError:
            check(f"{name} is refused", True)


def main():
    start = time.time()
    for test in (test_rounding, test_clamp, test_impulse, test_orientation, test_convolution,
                 test_extreme_field,
                 test_stream, test_wrong_input, test_registers):
        print(f"running {test.__name__[5:]}", flush=True)
        test()
    print(f"took {time.time() - start:.1f} s")
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
