# Aerial-image reference model

from collections import namedtuple

POINTS = 16
KERNEL_SIZE = 16
TAPS = KERNEL_SIZE * KERNEL_SIZE
MASK_WIDTH = 64
WINDOW_ROWS = 16

FIELD_MIN = -(1 << 27)
FIELD_MAX = (1 << 27) - 1
INTENSITY_MAX = (1 << 32) - 1
COUNT_MASK = (1 << 32) - 1

SIGNATURE = 0x414947
KERNEL_TYPE = 0x4B
JOB_TYPE = 0x4A
KERNEL_BEATS = 1027
ROW_BEATS = 4
SAMPLES_PER_BEAT = 16
INTENSITIES_PER_BEAT = 4

HEADER = 1 << 0
JOB_ROWS = 1 << 1
JOB_SHORT = 1 << 2
JOB_LONG = 1 << 3
KERNEL_LENGTH = 1 << 4
NO_KERNEL = 1 << 5
FULL_SCALE = 1 << 6

JOB_ACTIVE = 1 << 0
KERNEL_VALID = 1 << 1
CORE_READY = 1 << 2
OUTPUT_HELD = 1 << 3

MAP_VERSION = 1
BASE_REVISION = 1
OUTPUT_HELD_METAL = 1

Beat = namedtuple("Beat", "data last")
Result = namedtuple("Result", "beats error rows_done jobs_done raised jobs", defaults=((), ()))
Job = namedtuple("Job", "end_beat out_beats error")


# Arithmetic

def rne(value, bits):
    quotient = value >> bits
    remainder = value - (quotient << bits)
    half = 1 << (bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat28(value):
    return min(max(value, FIELD_MIN), FIELD_MAX)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def stored_taps(kernel):
    """Reverse a natural-order kernel h(a, b) into taps K(i, j) in index order."""
    return [kernel[KERNEL_SIZE - 1 - n // KERNEL_SIZE][KERNEL_SIZE - 1 - n % KERNEL_SIZE]
            for n in range(TAPS)]


def mirrored(kernel):
    return [[kernel[KERNEL_SIZE - 1 - a][KERNEL_SIZE - 1 - b] for b in range(KERNEL_SIZE)]
            for a in range(KERNEL_SIZE)]


def field(window, x, taps):
    """Field of one point at pixel x, window holding rows y to y + 15."""
    real = 0
    imaginary = 0
    for n, (tap_real, tap_imaginary) in enumerate(taps):
        sample = window[n >> 4][x + (n & 15)]

        # Clamp every tap, the first included. The first product is at most 2^22, so this
        # matches F(0) exactly.
        real += sample * tap_real
        if real > FIELD_MAX:
            real = FIELD_MAX
        elif real < FIELD_MIN:
            real = FIELD_MIN
        imaginary += sample * tap_imaginary
        if imaginary > FIELD_MAX:
            imaginary = FIELD_MAX
        elif imaginary < FIELD_MIN:
            imaginary = FIELD_MIN
    return real, imaginary


def weighted_power(real, imaginary, weight):
    power = real * real + imaginary * imaginary
    return rne(rne(power, 24) * weight, 16)


def padded_window(rows, y, lanes):
    """Rows y to y + 15, widened with zero columns past 63."""
    width = 8 * lanes + KERNEL_SIZE - 1
    window = []
    for row in rows[y:y + WINDOW_ROWS]:
        window.append(list(row[:width]) + [0] * max(0, width - len(row)))
    return window


def output_row(rows, y, tap_sets, weights, lanes):
    """Intensities of pixels 0 to 8 LANES - 1 of output row y, stored taps."""
    window = padded_window(rows, y, lanes)
    intensities = []
    for x in range(8 * lanes):
        intensity = 0
        for point in range(POINTS):
            real, imaginary = field(window, x, tap_sets[point])
            intensity = min(intensity + weighted_power(real, imaginary, weights[point]),
                            INTENSITY_MAX)
        intensities.append(intensity)
    return intensities


def image(rows, kernels, weights, lanes):
    """Every output row of a job, kernels in natural order."""
    tap_sets = [stored_taps(kernel) for kernel in kernels]
    return [output_row(rows, y, tap_sets, weights, lanes)
            for y in range(len(rows) - WINDOW_ROWS + 1)]


# Beat builders

def header(kind, rows=0, last=False):
    """Header beat, kind "kernel", "job" or a raw type byte."""
    kinds = {"kernel": KERNEL_TYPE, "job": JOB_TYPE}
    packet_type = kinds[kind] if kind in kinds else kind
    return Beat((rows & 0xFFFF) << 32 | SIGNATURE << 8 | packet_type, last)


def kernel_packet(kernels, weights):
    beats = [header("kernel")]

    # pack the weights
    for first in (0, 8):
        data = 0
        for q in range(8):
            data |= (weights[first + q] & 0xFFFF) << (16 * q)
        beats.append(Beat(data, False))

    # pack the stored taps
    for kernel in kernels:
        taps = stored_taps(kernel)
        for n in range(0, TAPS, 4):
            data = 0
            for f in range(4):
                real, imaginary = taps[n + f]
                data |= ((real & 0xFFFF) | (imaginary & 0xFFFF) << 16) << (32 * f)
            beats.append(Beat(data, False))
    beats[-1] = beats[-1]._replace(last=True)
    return beats


def row_beats(row):
    beats = []
    for q in range(ROW_BEATS):
        data = 0
        for e in range(SAMPLES_PER_BEAT):
            data |= (row[SAMPLES_PER_BEAT * q + e] & 0xFF) << (8 * e)
        beats.append(Beat(data, False))
    return beats


def job_packet(rows):
    beats = [header("job", len(rows))]
    for row in rows:
        beats += row_beats(row)
    beats[-1] = beats[-1]._replace(last=True)
    return beats


def result_beats(intensities):
    beats = []
    for first in range(0, len(intensities), INTENSITIES_PER_BEAT):
        data = 0
        for f in range(INTENSITIES_PER_BEAT):
            data |= intensities[first + f] << (32 * f)
        beats.append(Beat(data, False))
    beats[-1] = beats[-1]._replace(last=True)
    return beats


# Registers

def identity(lanes, map_version=MAP_VERSION):
    """ID: the signature, the register map's version in [7:4] and LANES in [3:0].

    Releases before the revision register have map version 0, where ID reads the signature and
    LANES alone.
    """
    if not 0 < lanes < 16 or not 0 <= map_version < 16:
        raise ValueError(f"LANES {lanes} or map version {map_version} does not fit its field")
    return SIGNATURE << 8 | map_version << 4 | lanes


def revision(metal, base=BASE_REVISION):
    """REVISION: the base revision in [15:8] and the metal revision in [7:0]."""
    if not 0 <= metal < 256 or not 0 <= base < 256:
        raise ValueError(f"metal revision {metal} or base revision {base} does not fit its field")
    return base << 8 | metal


def status_bits(map_version=MAP_VERSION, metal=0, base=BASE_REVISION):
    """The STATUS bits that a part drives, from its map version and revisions.

    OUTPUT_HELD is metal revision 1 of base revision 1 and is there from that metal revision on. Parts
    with map version 0 have no REVISION, and they and metal revision 0 read OUTPUT_HELD as 0.
    """
    bits = JOB_ACTIVE | KERNEL_VALID | CORE_READY
    if map_version == 0:
        return bits
    if base != BASE_REVISION:
        raise ValueError(f"base revision {base} is not known to the model")
    if metal >= OUTPUT_HELD_METAL:
        bits |= OUTPUT_HELD
    return bits


# Stream

class Engine:
    """Packet parser, kernel store and job runner, from a core reset.

    With full_scale the engine has ERROR bit 6, FULL_SCALE, set by an output beat that holds
    an intensity of 2^32 - 1.
    """

    def __init__(self, lanes, full_scale=False):
        self.lanes = lanes
        self.full_scale = full_scale
        self.taps = [[(0, 0)] * TAPS for _ in range(POINTS)]
        self.weights = [0] * POINTS
        self.kernel_valid = False
        self.error = 0
        self.rows_done = 0
        self.jobs_done = 0
        self.output = []
        self.state = "header"
        self.count = 0
        self.job_rows = 0
        self.rows = []
        self.taken = 0
        self.beat_flags = 0
        self.raised = []
        self.jobs = []

    def take(self, beat):
        self.taken += 1
        self.beat_flags = 0
        getattr(self, "take_" + self.state)(beat)
        if self.beat_flags:
            self.raised.append((self.taken - 1, self.beat_flags))

    def raise_flag(self, flag):
        """Set a stream flag, and note it against the beat taken, set already or not."""
        self.error |= flag
        self.beat_flags |= flag

    def take_header(self, beat):
        signature = beat.data >> 8 & 0xFFFFFF
        packet_type = beat.data & 0xFF
        rows = beat.data >> 32 & 0xFFFF
        self.count = 0

        # check the signature and type
        if signature != SIGNATURE or packet_type not in (KERNEL_TYPE, JOB_TYPE):
            self.drop(beat, HEADER)

        # start a kernel packet
        elif packet_type == KERNEL_TYPE:
            self.kernel_valid = False
            if beat.last:
                self.raise_flag(KERNEL_LENGTH)
            else:
                self.state = "kernel"

        # screen a job header
        elif rows < WINDOW_ROWS:
            self.drop(beat, JOB_ROWS)
        elif not self.kernel_valid:
            self.drop(beat, NO_KERNEL)
        elif beat.last:
            self.raise_flag(JOB_SHORT)

        # start a job
        else:
            self.job_rows = rows
            self.rows = []
            self.state = "job"

    def drop(self, beat, flag):
        self.raise_flag(flag)
        self.state = "header" if beat.last else "drop"

    def take_drop(self, beat):
        if beat.last:
            self.state = "header"

    def take_kernel(self, beat):
        self.count += 1

        # write weights, then taps
        if self.count <= 2:
            for q in range(8):
                self.weights[8 * (self.count - 1) + q] = beat.data >> (16 * q) & 0xFFFF
        else:
            block = self.count - 3
            point = block // 64
            for f in range(4):
                word = beat.data >> (32 * f)
                self.taps[point][4 * (block % 64) + f] = (signed(word, 16), signed(word >> 16, 16))

        # close the packet on its length
        if self.count == KERNEL_BEATS - 1:
            if beat.last:
                self.kernel_valid = True
                self.state = "header"
            else:
                self.drop(beat, KERNEL_LENGTH)
        elif beat.last:
            self.raise_flag(KERNEL_LENGTH)
            self.state = "header"

    def take_job(self, beat):
        self.count += 1

        # collect samples by row
        if (self.count - 1) % ROW_BEATS == 0:
            self.rows.append([])
        for e in range(SAMPLES_PER_BEAT):
            self.rows[-1].append(signed(beat.data >> (8 * e), 8))

        # end the job on its last row or early TLAST
        if self.count == ROW_BEATS * self.job_rows:
            self.run_job()
            self.state = "header" if beat.last else "long"
        elif beat.last:
            self.raise_flag(JOB_SHORT)
            self.run_job()
            self.state = "header"

    def take_long(self, beat):
        self.drop(beat, JOB_LONG)

    def run_passes(self):
        rows = [row for row in self.rows if len(row) == MASK_WIDTH]
        for y in range(len(rows) - WINDOW_ROWS + 1):
            intensities = output_row(rows, y, self.taps, self.weights, self.lanes)
            self.output += result_beats(intensities)
            self.rows_done = (self.rows_done + 1) & COUNT_MASK
            if self.full_scale and INTENSITY_MAX in intensities:
                self.error |= FULL_SCALE

        # note where a job that gave rows ends, in both streams, and ERROR then
        if len(rows) >= WINDOW_ROWS:
            self.jobs.append(Job(self.taken - 1, len(self.output), self.error))
        return len(rows) >= WINDOW_ROWS

    def run_job(self):
        if self.run_passes():
            self.jobs_done = (self.jobs_done + 1) & COUNT_MASK

    def finish(self):
        """Run the passes whose rows have arrived when the stream stops inside a job.

        The job is not counted, since its last pass needs rows that never came.
        """
        if self.state == "job":
            self.run_passes()


def run(beats, lanes, full_scale=False):
    """Output beats and final ERROR, ROWS_DONE and JOBS_DONE of a stream.

    Also the stream flags that each beat raises, as (beat, flags), and the end of each job that
    gave rows, as its last input beat, the output beats up to its last row and ERROR then.
    """
    engine = Engine(lanes, full_scale)
    for beat in beats:
        engine.take(beat)
    engine.finish()
    return Result(engine.output, engine.error, engine.rows_done, engine.jobs_done,
                  engine.raised, engine.jobs)
