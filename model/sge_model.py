import argparse
import operator
import random
import sys
from collections import namedtuple
from dataclasses import dataclass

TILE_BYTES = 8192
WINDOW = 8
CHANNELS = 128
BEAT_BYTES = 16
BEAT_BITS = 128
OPERAND_BEATS = TILE_BYTES // BEAT_BYTES
MASK_BEATS = TILE_BYTES // BEAT_BITS
MAX_TILES = 65535
MAX_MASKS = 128

OPERAND = 0
MASK = 1
GRADIENTS = 2
END = 3

SUM_MIN = -(1 << 31)
SUM_MAX = (1 << 31) - 1

# ID of each level; only sge_eco1 has STATUS.SATURATED
LEVEL_IDS = {'sge': 0x53474501, 'sge_1250': 0x53474501, 'sge_eco1': 0x53474502}
SATURATED_LEVELS = ('sge_eco1',)
STATUS_SATURATED = 1 << 7

Beat = namedtuple('Beat', 'data user last')


@dataclass
class JobResult:
    """Outcome of one job.

    out_beats: output beats as (data, last), data None where a sum is unknown.
    done, error: the job's done event and its order or length error.
    discard_beats: beats dropped after the beat in error, the end beat included.
    discard_active: the beats ran out before the discard ended.
    error_info, positions: ERROR_INFO and POSITIONS as read after the job.
    beats_consumed: input beats taken by the job, the discard included.
    sums: the job's M channels in output order, 8 sums each, None if unknown.
    clamped: a write-back of the job clamped a sum, None if that rests on an unknown sum.
    saturated: the clamp flag that the job's done event carries, False without a done
    event or in a level without STATUS.SATURATED.
    aborted: a core reset ended the job.
    """

    out_beats: list
    done: bool
    error: bool
    discard_beats: int
    discard_active: bool
    error_info: int
    positions: int
    beats_consumed: int
    sums: list
    clamped: object = False
    saturated: object = False
    aborted: bool = False


def sat32(value):
    """Clamp to 32-bit two's complement."""
    return max(SUM_MIN, min(SUM_MAX, value))


def pack_bytes(values):
    """Pack bytes into an int, element 0 in bits 7 to 0."""
    data = 0
    for n, value in enumerate(values):
        data |= (value & 0xFF) << (8 * n)
    return data


def unpack_bytes(data, count=BEAT_BYTES):
    """Signed bytes of an int, bits 7 to 0 first."""
    values = []
    for n in range(count):
        byte = (data >> (8 * n)) & 0xFF
        values.append(byte - 256 if byte & 0x80 else byte)
    return values


def pack_sums(sums):
    """Pack 32-bit sums into an int, sum 0 in bits 31 to 0, None if any is unknown."""
    if any(value is None for value in sums):
        return None
    data = 0
    for k, value in enumerate(sums):
        data |= (value & 0xFFFFFFFF) << (32 * k)
    return data


def unpack_sums(data, count=4):
    """Signed 32-bit sums of an output beat, sum 0 first."""
    values = []
    for k in range(count):
        word = (data >> (32 * k)) & 0xFFFFFFFF
        values.append(word - (1 << 32) if word & 0x80000000 else word)
    return values


def gradient_beats(popcount):
    """Beats in the gradient segment of a mask with this popcount."""
    return max(1, -(-popcount // BEAT_BYTES))


def mask_to_int(mask):
    """A mask as an int, bit i for position i; takes an int or 8192 values of 0 and 1."""
    if isinstance(mask, int):
        if not 0 <= mask < (1 << TILE_BYTES):
            raise ValueError('mask out of range')
        return mask
    if len(mask) != TILE_BYTES or any(bit not in (0, 1) for bit in mask):
        raise ValueError('mask needs 8192 values of 0 and 1')
    value = 0
    for i, bit in enumerate(mask):
        value |= bit << i
    return value


def mask_positions(mask):
    """Set positions of a mask in ascending order."""
    reversed_bits = bin(mask_to_int(mask))[:1:-1]
    return [i for i, bit in enumerate(reversed_bits) if bit == '1']


def window(operand, position):
    """The 8 operand bytes that start at a position, wrapping past 8191."""
    return [operand[(position + k) % TILE_BYTES] for k in range(WINDOW)]


def pass_sums(operand, positions, gradients):
    """Exact sums of one pass over its set positions and their gradients."""
    if len(positions) != len(gradients):
        raise ValueError('one gradient per set position')
    sums = []
    for k in range(WINDOW):
        lane = [operand[(position + k) % TILE_BYTES] for position in positions]
        sums.append(sum(map(operator.mul, gradients, lane)))
    return sums


def refused(tiles, masks):
    """True for a configuration that a start refuses."""
    return not (1 <= tiles <= MAX_TILES and 1 <= masks <= MAX_MASKS)


def _segment(words, user):
    return [Beat(data, user, n == len(words) - 1) for n, data in enumerate(words)]


def _operand_segment(tile):
    if len(tile) != TILE_BYTES or any(not -128 <= x <= 127 for x in tile):
        raise ValueError('operand tile needs 8192 values from -128 to 127')
    words = [pack_bytes(tile[n:n + BEAT_BYTES]) for n in range(0, TILE_BYTES, BEAT_BYTES)]
    return _segment(words, OPERAND)


def _mask_segment(mask):
    words = [(mask >> (BEAT_BITS * n)) & ((1 << BEAT_BITS) - 1) for n in range(MASK_BEATS)]
    return _segment(words, MASK)


def _gradient_segment(mask, values):
    if len(values) != bin(mask).count('1'):
        raise ValueError('gradient count differs from the mask popcount')
    if any(not -128 <= g <= 127 for g in values):
        raise ValueError('gradient out of range')
    count = gradient_beats(len(values))
    padded = list(values) + [0] * (count * BEAT_BYTES - len(values))
    words = [pack_bytes(padded[n:n + BEAT_BYTES]) for n in range(0, len(padded), BEAT_BYTES)]
    return _segment(words, GRADIENTS)


def _interleave(gradient_segment, mask_segment, interleave):
    beats = []
    taken = 0
    for n, beat in enumerate(gradient_segment):
        beats.append(beat)
        if interleave > 0 and (n + 1) % interleave == 0 and taken < len(mask_segment):
            beats.append(mask_segment[taken])
            taken += 1
    return beats + mask_segment[taken:]


def build_job_stream(tiles, masks, operand, mask_bits, gradients, interleave=4):
    """Legal input stream of a job, as a list of Beat.

    operand: T tiles of 8192 signed bytes.
    mask_bits: T x M masks, each an int (bit i for position i) or 8192 values of 0 and 1.
    gradients: T x M lists of the set positions' signed gradients, in position order.
    interleave: gradient beats before each mask beat of the following pass while
    both remain; 0 or less sends the following mask after the gradients.
    """
    if refused(tiles, masks):
        raise ValueError('tiles or masks out of range')
    if len(operand) != tiles or len(mask_bits) != tiles or len(gradients) != tiles:
        raise ValueError('operand, mask_bits and gradients need one entry per tile')
    if any(len(mask_bits[t]) != masks or len(gradients[t]) != masks for t in range(tiles)):
        raise ValueError('mask_bits and gradients need M entries per tile')

    passes = [(t, m) for t in range(tiles) for m in range(masks)]
    mask_values = {(t, m): mask_to_int(mask_bits[t][m]) for t, m in passes}

    stream = _mask_segment(mask_values[passes[0]]) + _operand_segment(operand[0])
    for index, (t, m) in enumerate(passes):
        following = []
        if index + 1 < len(passes):
            following = _mask_segment(mask_values[passes[index + 1]])
        current = _gradient_segment(mask_values[(t, m)], gradients[t][m])
        stream += _interleave(current, following, interleave)
        if m == masks - 1 and t + 1 < tiles:
            stream += _operand_segment(operand[t + 1])
    stream.append(Beat(0, END, True))
    return stream


class _Ingress:
    """Segment counters and the acceptance rules of the input stream."""

    def __init__(self, tiles, masks):
        self.tiles = tiles
        self.masks = masks
        self.passes = tiles * masks
        self.done = [0, 0, 0]
        self.beat = [0, 0, 0]
        self.mask_values = {}
        self.popcounts = {}

    def allowed(self, user):
        operand_count, mask_count, gradient_count = self.done
        if user == OPERAND:
            first_pass = operand_count * self.masks
            return mask_count > first_pass and gradient_count >= first_pass
        if user == MASK:
            begun = gradient_count == mask_count - 1 and self.beat[GRADIENTS] > 0
            return mask_count < self.passes and (gradient_count >= mask_count or begun)
        if user == GRADIENTS:
            return mask_count > gradient_count and operand_count > gradient_count // self.masks
        return gradient_count == self.passes

    def length(self, user):
        if user == OPERAND:
            return OPERAND_BEATS
        if user == MASK:
            return MASK_BEATS
        if user == GRADIENTS:
            return gradient_beats(self.popcounts[self.done[GRADIENTS]])
        return 1

    def index(self, user):
        return 0 if user == END else self.beat[user]

    def tile(self):
        return self.done[GRADIENTS] // self.masks


def block_id(level='sge'):
    """ID register of a level."""
    return LEVEL_IDS[level]


class Engine:
    """Partial-sum bank and result registers, kept across jobs.

    bank[c][k] is sum k of channel c, None while unknown. level selects the
    register set: sge and sge_1250 as released, sge_eco1 with STATUS.SATURATED.
    saturated is that field as read, None while it rests on an unknown sum.
    """

    def __init__(self, level='sge'):
        if level not in LEVEL_IDS:
            raise ValueError('unknown level %s' % level)
        self.level = level
        self.bank = [[None] * WINDOW for _ in range(CHANNELS)]
        self.positions = 0
        self.error_info = 0
        self.discard_active = False
        self.saturated = False

    def refused(self, tiles, masks):
        """True when a start is refused, for the configuration or a discard still active."""
        return refused(tiles, masks) or self.discard_active

    def core_reset(self):
        """A core reset ends a discard and keeps the partial sums."""
        self.discard_active = False

    def lite_reset(self):
        """A lite reset returns the registers to their reset values."""
        self.positions = 0
        self.error_info = 0
        self.saturated = False

    def report(self, result):
        """The lite domain takes a job's done event, which the core held until then."""
        if not result.done:
            raise ValueError('only a done event is reported')
        self.positions = result.positions
        if self.saturated is True or result.saturated is True:
            self.saturated = True
        elif self.saturated is None or result.saturated is None:
            self.saturated = None

    def write_status(self, value, strobe=0xF, event=None):
        """A write to STATUS; event is a done event that arrives in the same cycle and wins."""
        if strobe & 1 and value & STATUS_SATURATED:
            self.saturated = False
        if event is not None:
            self.report(event)
        return self.saturated

    def run_job(self, tiles, masks, channel_base, accumulate, beats, hold_event=False,
                core_reset_after=None):
        """Run one job on its input beats, (data, user, last) each, and return a JobResult.

        hold_event: the core holds the done event, for example through a lite reset,
        until report() takes it.
        core_reset_after: a core reset ends the job after it has taken this many beats.
        """
        if self.refused(tiles, masks):
            raise ValueError('start refused')
        if not 0 <= channel_base < CHANNELS:
            raise ValueError('channel_base out of range')
        channels = [(channel_base + m) % CHANNELS for m in range(masks)]
        ingress = _Ingress(tiles, masks)
        operand = [0] * TILE_BYTES
        gradient_values = []
        positions = 0
        consumed = 0
        ended = False
        error = None
        clamped = False
        taken = beats if core_reset_after is None else beats[:core_reset_after]

        # ingress
        for data, user, last in taken:
            if not 0 <= user <= END or not 0 <= data < (1 << BEAT_BITS):
                raise ValueError('malformed beat')
            consumed += 1
            if not ingress.allowed(user):
                error = user
                break
            index = ingress.index(user)
            final = index == ingress.length(user) - 1
            if bool(last) != final:
                error = user | 4
                break
            if user == END:
                ended = True
                break

            if user == OPERAND:
                operand[BEAT_BYTES * index:BEAT_BYTES * (index + 1)] = unpack_bytes(data)
            elif user == MASK:
                mask = ingress.mask_values.get(ingress.done[MASK], 0)
                ingress.mask_values[ingress.done[MASK]] = mask | (data << (BEAT_BITS * index))
            else:
                gradient_values += unpack_bytes(data)

            ingress.beat[user] += 1
            if not final:
                continue
            ingress.beat[user] = 0

            # segment complete
            number = ingress.done[user]
            if user == MASK:
                ingress.popcounts[number] = bin(ingress.mask_values[number]).count('1')
            elif user == GRADIENTS:
                tile, m = divmod(number, masks)
                set_positions = mask_positions(ingress.mask_values.pop(number))
                sums = pass_sums(operand, set_positions, gradient_values[:len(set_positions)])
                stored = self.bank[channels[m]]
                for k in range(WINDOW):
                    old = 0 if tile == 0 and not accumulate else stored[k]
                    if old is None:
                        stored[k] = None
                        clamped = clamped or None
                        continue
                    stored[k] = sat32(old + sums[k])
                    if stored[k] != old + sums[k]:
                        clamped = True
                positions += len(set_positions)
                gradient_values = []
            ingress.done[user] += 1

        # error and discard
        discard_beats = 0
        if error is not None:
            self.error_info = error | (ingress.tile() << 16)
            for channel in channels:
                self.bank[channel] = [None] * WINDOW
            if error & 3 != END:
                self.discard_active = True
                for _, user, _ in taken[consumed:]:
                    discard_beats += 1
                    if user == END:
                        self.discard_active = False
                        break
            consumed += discard_beats

        # A core reset ends the job and any discard. A write-back can be cut
        # between its two words, so the job's channels are undefined.
        aborted = core_reset_after is not None and error is None
        if core_reset_after is not None:
            ended = False
            self.core_reset()
        if aborted:
            for channel in channels:
                self.bank[channel] = [None] * WINDOW

        # output
        out_beats = []
        if ended:
            for channel in channels:
                out_beats.append((pack_sums(self.bank[channel][:4]), False))
                out_beats.append((pack_sums(self.bank[channel][4:]), False))
            out_beats[-1] = (out_beats[-1][0], True)

        result = JobResult(
            out_beats=out_beats,
            done=ended,
            error=error is not None,
            discard_beats=discard_beats,
            discard_active=self.discard_active,
            error_info=self.error_info,
            positions=positions if ended else self.positions,
            beats_consumed=consumed,
            sums=[list(self.bank[channel]) for channel in channels],
            clamped=clamped,
            saturated=clamped if ended and self.level in SATURATED_LEVELS else False,
            aborted=aborted,
        )
        if ended and not hold_event:
            self.report(result)
        return result


def _naive_channels(operand, mask_values, gradients, tiles, masks, channel_base, accumulate, bank):
    expected = {channel: list(bank[channel]) for channel in range(CHANNELS)}
    for t in range(tiles):
        for m in range(masks):
            channel = (channel_base + m) % CHANNELS
            for k in range(WINDOW):
                total = 0
                count = 0
                for i in range(TILE_BYTES):
                    if (mask_values[t][m] >> i) & 1:
                        total += gradients[t][m][count] * operand[t][(i + k) % TILE_BYTES]
                        count += 1
                old = 0 if t == 0 and not accumulate else expected[channel][k]
                expected[channel][k] = sat32(old + total)
    return expected


def selftest(seed=1):
    """Random jobs against a plain dot-product formulation, then an error job."""
    rng = random.Random(seed)
    engine = Engine()
    tiles = 2
    masks = 3
    channel_base = rng.randrange(CHANNELS)

    for accumulate in (0, 1):
        operand = [[rng.randint(-128, 127) for _ in range(TILE_BYTES)] for _ in range(tiles)]
        mask_values = [[0] * masks for _ in range(tiles)]
        gradients = [[None] * masks for _ in range(tiles)]
        for t in range(tiles):
            for m in range(masks):
                density = rng.choice((0.0, 0.001, 0.1, 0.5, 1.0))
                value = sum(1 << i for i in range(TILE_BYTES) if rng.random() < density)
                mask_values[t][m] = value
                gradients[t][m] = [rng.randint(-128, 127) for _ in range(bin(value).count('1'))]

        expected = _naive_channels(operand, mask_values, gradients, tiles, masks, channel_base,
                                   accumulate, engine.bank)
        stream = build_job_stream(tiles, masks, operand, mask_values, gradients,
                                  interleave=rng.randint(0, 6))
        result = engine.run_job(tiles, masks, channel_base, accumulate, stream)
        if not result.done or result.error or result.beats_consumed != len(stream):
            return 'job %d did not complete' % accumulate
        for m in range(masks):
            channel = (channel_base + m) % CHANNELS
            if result.sums[m] != expected[channel]:
                return 'job %d channel %d differs' % (accumulate, channel)
            beats = [data for data, _ in result.out_beats[2 * m:2 * m + 2]]
            if unpack_sums(beats[0]) + unpack_sums(beats[1]) != expected[channel]:
                return 'job %d output of channel %d differs' % (accumulate, channel)

    # truncated operand segment
    broken = stream[:MASK_BEATS + 10] + stream[MASK_BEATS + OPERAND_BEATS:]
    result = engine.run_job(tiles, masks, 0, 0, broken)
    if not result.error or result.out_beats or result.beats_consumed != len(broken):
        return 'error job not handled'
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--selftest', action='store_true')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    if not arguments.selftest:
        parser.print_help()
        return 2
    failure = selftest(arguments.seed)
    if failure:
        print('selftest failed: %s' % failure)
        return 1
    print('selftest passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
