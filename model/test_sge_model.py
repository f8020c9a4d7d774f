import pytest

import sge_model as model
from sge_model import END, GRADIENTS, MASK, OPERAND, SUM_MAX, SUM_MIN, Beat, Engine

FULL = (1 << model.TILE_BYTES) - 1


def bits(*positions):
    return sum(1 << i for i in positions)


def tile_of(value=0, bytes_at=None):
    tile = [value] * model.TILE_BYTES
    for position, x in (bytes_at or {}).items():
        tile[position] = x
    return tile


def one_pass_stream(operand, mask, gradients):
    return model.build_job_stream(1, 1, [operand], [[mask]], [[gradients]])


def channel_data(result, m):
    return [data for data, _ in result.out_beats[2 * m:2 * m + 2]]


# arithmetic

def test_one_position_hand_worked():
    operand = tile_of(0, {100 + k: k + 1 for k in range(8)})
    stream = one_pass_stream(operand, bits(100), [3])
    assert len(stream) == 64 + 512 + 1 + 1

    result = Engine().run_job(1, 1, 9, 0, stream)

    assert result.done and not result.error
    assert result.sums == [[3, 6, 9, 12, 15, 18, 21, 24]]
    assert result.out_beats == [
        (0x0000000C_00000009_00000006_00000003, False),
        (0x00000018_00000015_00000012_0000000F, True),
    ]
    assert result.positions == 1
    assert result.beats_consumed == len(stream)
    assert result.discard_beats == 0
    assert result.error_info == 0


def test_window_straddles_two_words():
    values = [10, -20, 30, -40, 50, -60, 70, -80]
    operand = tile_of(0, {13 + k: v for k, v in enumerate(values)})
    assert model.window(operand, 13) == values

    result = Engine().run_job(1, 1, 0, 0, one_pass_stream(operand, bits(13), [-2]))

    assert result.sums == [[-20, 40, -60, 80, -100, 120, -140, 160]]
    assert channel_data(result, 0)[0] == 0x00000050_FFFFFFC4_00000028_FFFFFFEC


def test_window_wraps_at_8191():
    operand = tile_of(0, {8191: 5} | {k: k + 1 for k in range(8)})
    assert model.window(operand, 8191) == [5, 1, 2, 3, 4, 5, 6, 7]
    assert model.window(operand, 8190) == [0, 5, 1, 2, 3, 4, 5, 6]

    result = Engine().run_job(1, 1, 0, 0, one_pass_stream(operand, bits(0, 8191), [2, -1]))

    assert result.sums == [[-3, 3, 4, 5, 6, 7, 8, 9]]


def test_saturation_positive_once_per_pass():
    tiles = 16
    engine = Engine()
    stream = model.build_job_stream(tiles, 1, [tile_of(-128)] * tiles, [[FULL]] * tiles,
                                    [[[-128] * model.TILE_BYTES]] * tiles)

    result = engine.run_job(tiles, 1, 3, 0, stream)

    # 15 passes give 15 * 2^27 and the 16th would reach 2^31
    assert result.sums == [[SUM_MAX] * 8]
    assert channel_data(result, 0) == [0x7FFFFFFF_7FFFFFFF_7FFFFFFF_7FFFFFFF] * 2
    assert result.positions == tiles * model.TILE_BYTES

    # +16384 then twice -16256 in one pass, from the clamped value
    stream = one_pass_stream(tile_of(-128), bits(0, 100, 200), [-128, 127, 127])
    result = engine.run_job(1, 1, 3, 1, stream)
    assert result.sums == [[SUM_MAX - 16128] * 8]


def test_saturation_negative():
    tiles = 17
    engine = Engine()
    stream = model.build_job_stream(tiles, 1, [tile_of(-128)] * tiles, [[FULL]] * tiles,
                                    [[[127] * model.TILE_BYTES]] * tiles)

    result = engine.run_job(tiles, 1, 0, 0, stream)

    # 16 passes give -2,130,706,432 and the 17th would pass -2^31
    assert result.sums == [[SUM_MIN] * 8]
    assert channel_data(result, 0) == [0x80000000_80000000_80000000_80000000] * 2

    result = engine.run_job(1, 1, 0, 1, one_pass_stream(tile_of(-128), bits(7), [-1]))
    assert result.sums == [[SUM_MIN + 128] * 8]


def test_clear_and_accumulate():
    engine = Engine()
    operand = [tile_of(1), tile_of(2)]
    stream = model.build_job_stream(2, 1, operand, [[bits(5)], [bits(7)]], [[[3]], [[-1]]])

    # power-up contents are unknown
    result = engine.run_job(2, 1, 40, 1, stream)
    assert result.sums == [[None] * 8]
    assert [data for data, _ in result.out_beats] == [None, None]

    # tile 0 clears and tile 1 adds
    assert engine.run_job(2, 1, 40, 0, stream).sums == [[1] * 8]
    assert engine.run_job(2, 1, 40, 1, stream).sums == [[2] * 8]
    assert engine.run_job(2, 1, 40, 0, stream).sums == [[1] * 8]
    assert engine.bank[41] == [None] * 8


def test_empty_mask_drops_its_gradient_beat():
    engine = Engine()
    operand = [tile_of(1)]
    masks = [[bits(0), 0, bits(9)]]
    stream = model.build_job_stream(1, 3, operand, masks, [[[4], [], [-6]]])
    engine.run_job(1, 3, 0, 0, stream)
    assert engine.bank[:3] == [[4] * 8, [0] * 8, [-6] * 8]

    gradient_beats = [n for n, beat in enumerate(stream) if beat.user == GRADIENTS]
    assert len(gradient_beats) == 3
    dropped = gradient_beats[1]
    assert stream[dropped] == Beat(0, GRADIENTS, True)
    stream[dropped] = Beat((1 << 128) - 1, GRADIENTS, True)

    result = engine.run_job(1, 3, 0, 1, stream)

    assert result.done
    assert result.sums == [[8] * 8, [0] * 8, [-12] * 8]
    assert result.positions == 2
    assert result.beats_consumed == len(stream)

    # the empty pass still clears its channel
    engine.bank[1] = [77] * 8
    assert engine.run_job(1, 3, 0, 0, stream).sums[1] == [0] * 8


# errors and discard

def two_pass_stream():
    operand = [tile_of(1)]
    return model.build_job_stream(1, 2, operand, [[bits(3), bits(4)]], [[[1], [2]]])


def test_order_error_gradient_before_its_mask():
    stream = two_pass_stream()
    users = [beat.user for beat in stream]
    assert users == [MASK] * 64 + [OPERAND] * 512 + [GRADIENTS] + [MASK] * 64 + [GRADIENTS, END]
    early = stream[:64 + 512 + 1 + 10] + [stream[-2]] + stream[64 + 512 + 1 + 10:-2] + [stream[-1]]
    assert len(early) == len(stream)

    engine = Engine()
    engine.bank[5] = [1] * 8
    engine.bank[6] = [2] * 8
    result = engine.run_job(1, 2, 5, 1, early)

    assert result.error and not result.done
    assert result.error_info == GRADIENTS
    assert result.out_beats == []
    assert result.discard_beats == 54 + 1
    assert not result.discard_active
    assert result.beats_consumed == len(early)
    assert result.sums == [[None] * 8, [None] * 8]
    assert result.positions == 0


def test_order_error_mask_before_gradients_begin():
    stream = two_pass_stream()
    early = stream[:576] + stream[577:641] + [stream[576]] + stream[641:]

    result = Engine().run_job(1, 2, 0, 0, early)

    assert result.error_info == MASK
    assert result.discard_beats == len(early) - 577


def test_order_error_operand_before_its_mask():
    operand = [tile_of(1), tile_of(1)]
    stream = model.build_job_stream(2, 1, operand, [[bits(1)], [bits(2)]], [[[1]], [[1]]])
    assert [beat.user for beat in stream[576:642]] == [GRADIENTS] + [MASK] * 64 + [OPERAND]

    early = stream[:10] + stream[64:]
    result = Engine().run_job(2, 1, 0, 0, early)
    assert result.error_info == OPERAND
    assert result.discard_beats == len(early) - 11

    early = stream[:587] + stream[641:1153] + stream[587:641] + stream[1153:]
    result = Engine().run_job(2, 1, 0, 0, early)
    assert result.error_info == OPERAND | (1 << 16)
    assert result.discard_beats == len(early) - 588


def test_order_error_operand_before_previous_gradients():
    operand = [tile_of(1), tile_of(1)]
    masks = [[bits(*range(20))], [bits(2)]]
    stream = model.build_job_stream(2, 1, operand, masks, [[[1] * 20], [[1]]], interleave=1)
    assert [beat.user for beat in stream[576:642]] == [GRADIENTS, MASK, GRADIENTS] + [MASK] * 63
    early = stream[:578] + stream[579:1154] + [stream[578]] + stream[1154:]

    result = Engine().run_job(2, 1, 0, 0, early)

    assert result.error_info == OPERAND
    assert result.discard_beats == len(early) - 642


def test_order_error_beyond_the_job():
    stream = two_pass_stream()
    extra = stream[:-1] + [stream[0], stream[-1]]

    result = Engine().run_job(1, 2, 0, 0, extra)

    assert result.error_info == MASK | (1 << 16)
    assert result.discard_beats == 1

    extra = stream[:-1] + [stream[100], stream[-1]]
    result = Engine().run_job(1, 2, 0, 0, extra)
    assert result.error_info == OPERAND | (1 << 16)


def test_length_error_on_operand_with_stray_tlast():
    stream = two_pass_stream()
    short = list(stream)
    short[64 + 100] = Beat(short[64 + 100].data, OPERAND, True)
    short[64 + 300] = Beat(0, MASK, True)
    following = two_pass_stream()

    engine = Engine()
    result = engine.run_job(1, 2, 0, 0, short + following)

    assert result.error and not result.done
    assert result.error_info == OPERAND | 4
    assert result.discard_beats == len(short) - (64 + 101)
    assert result.beats_consumed == len(short)
    assert result.out_beats == []
    assert not engine.refused(1, 2)

    result = engine.run_job(1, 2, 0, 0, following)
    assert result.done
    assert result.sums == [[1] * 8, [2] * 8]


def test_missing_tlast_on_gradient_segment():
    stream = two_pass_stream()
    stream[576] = Beat(stream[576].data, GRADIENTS, False)

    result = Engine().run_job(1, 2, 0, 0, stream)

    assert result.error_info == GRADIENTS | 4
    assert result.discard_beats == 64 + 1 + 1


def test_end_beat_errors_have_no_discard():
    stream = two_pass_stream()
    no_tlast = stream[:-1] + [Beat(0, END, False)]
    result = Engine().run_job(1, 2, 0, 0, no_tlast)
    assert result.error_info == END | 4 | (1 << 16)
    assert result.discard_beats == 0
    assert result.beats_consumed == len(stream)

    early_end = stream[:600] + [stream[-1]] + stream[600:-1]
    result = Engine().run_job(1, 2, 0, 0, early_end)
    assert result.error_info == END
    assert result.discard_beats == 0
    assert result.beats_consumed == 601


def test_error_info_tile():
    operand = [tile_of(1), tile_of(1)]
    stream = model.build_job_stream(2, 1, operand, [[bits(1)], [bits(2)]], [[[1]], [[1]]])
    assert stream[641].user == OPERAND
    stream[641 + 5] = Beat(0, GRADIENTS, True)

    result = Engine().run_job(2, 1, 0, 0, stream)

    assert result.error_info == GRADIENTS | (1 << 16)


def test_discard_without_end_beat_blocks_a_start():
    stream = two_pass_stream()
    engine = Engine()
    result = engine.run_job(1, 2, 0, 0, stream[:10] + stream[11:300])

    assert result.error and result.discard_active
    assert engine.refused(1, 2)
    engine.core_reset()
    assert not engine.refused(1, 2)


# configuration and channels

def test_one_tile_one_mask():
    result = Engine().run_job(1, 1, 127, 0, one_pass_stream(tile_of(-1), bits(4095), [-128]))
    assert result.sums == [[128] * 8]
    assert len(result.out_beats) == 2


def test_128_masks_wrap_channels():
    masks = 128
    gradients = [[m - 64] for m in range(masks)]
    stream = model.build_job_stream(1, masks, [tile_of(1)], [[bits(m) for m in range(masks)]],
                                    [gradients])
    engine = Engine()

    result = engine.run_job(1, masks, 100, 0, stream)

    assert result.done
    assert result.sums == [[m - 64] * 8 for m in range(masks)]
    assert engine.bank[27] == [55 - 64] * 8
    assert engine.bank[99] == [63] * 8
    assert model.unpack_sums(channel_data(result, 28)[1]) == [28 - 64] * 4
    assert [last for _, last in result.out_beats] == [False] * 255 + [True]


def test_refused_configurations():
    for tiles, masks in [(0, 1), (1, 0), (1, 129), (65536, 1)]:
        assert model.refused(tiles, masks)
        with pytest.raises(ValueError):
            Engine().run_job(tiles, masks, 0, 0, [])
    assert not model.refused(1, 1)
    assert not model.refused(65535, 128)


# stream builder

def test_stream_interleave_and_padding():
    masks = [[bits(*range(100)), bits(1)]]
    gradients = [[[-1] * 100, [-1]]]
    stream = model.build_job_stream(1, 2, [tile_of(0)], masks, gradients)
    users = [beat.user for beat in stream]
    assert users[576:] == [GRADIENTS] * 4 + [MASK] + [GRADIENTS] * 3 + [MASK] * 63 + [GRADIENTS, END]
    assert stream[583].data == (1 << 32) - 1
    assert stream[-2].data == 0xFF
    assert [n for n, beat in enumerate(stream) if beat.last] == [63, 575, 583, 646, 647, 648]

    serial = model.build_job_stream(1, 2, [tile_of(0)], masks, gradients, interleave=0)
    assert [beat.user for beat in serial][576:] == [GRADIENTS] * 7 + [MASK] * 64 + [GRADIENTS, END]


def test_mask_as_bit_list():
    mask = [0] * model.TILE_BYTES
    mask[8191] = 1
    assert model.mask_to_int(mask) == 1 << 8191
    stream = model.build_job_stream(1, 1, [tile_of(0)], [[mask]], [[[5]]])
    assert stream[63].data == 1 << 127


# selftest

def test_selftest_passes():
    assert model.selftest() is None


def test_selftest_detects_wrong_sums(monkeypatch):
    exact = model.pass_sums
    monkeypatch.setattr(model, 'pass_sums', lambda *args: [s + (k == 7) for k, s in enumerate(exact(*args))])
    assert model.selftest() is not None


# clamp flag and STATUS.SATURATED

DELTA_AT = 4100


def single_sum_stream(k, step):
    """One pass that adds step to sum k alone: one position whose window holds a single 1."""
    operand = tile_of(0, {DELTA_AT: 1})
    return one_pass_stream(operand, bits(DELTA_AT - k), [step])


def on_bounds():
    return [SUM_MAX if k % 2 == 0 else SUM_MIN for k in range(8)]


def eco_engine(channel=9):
    engine = Engine('sge_eco1')
    engine.bank[channel] = on_bounds()
    return engine


def test_levels_and_their_id():
    assert model.block_id() == 0x53474501
    assert model.block_id('sge_1250') == 0x53474501
    assert model.block_id('sge_eco1') == 0x53474502
    with pytest.raises(ValueError):
        Engine('sge_eco2')


def test_released_level_never_sets_the_field():
    engine = Engine()
    engine.bank[9] = on_bounds()

    result = engine.run_job(1, 1, 9, 1, single_sum_stream(0, 1))

    assert result.done and result.clamped is True
    assert result.saturated is False
    assert engine.saturated is False


def test_one_sum_alone_clamps_in_each_word_and_direction():
    for k in range(8):
        step = 1 if k % 2 == 0 else -1
        engine = eco_engine()

        result = engine.run_job(1, 1, 9, 1, single_sum_stream(k, step))

        assert result.sums == [on_bounds()], k
        assert result.clamped is True and result.saturated is True, k
        assert engine.saturated is True, k


def test_other_sums_on_the_bound_do_not_clamp():
    for k in range(8):
        engine = eco_engine()
        inward = -1 if k % 2 == 0 else 1

        result = engine.run_job(1, 1, 9, 1, single_sum_stream(k, inward))
        assert result.sums[0][k] == on_bounds()[k] + inward
        assert result.clamped is False and result.saturated is False

        # back onto the bound exactly
        result = engine.run_job(1, 1, 9, 1, single_sum_stream(k, -inward))
        assert result.sums == [on_bounds()]
        assert result.clamped is False and engine.saturated is False


def test_exact_bounds_from_a_cleared_channel():
    # Operand -128 at even positions and 127 at odd ones: even sums gain
    # -128 G_even + 127 G_odd and odd sums 127 G_even - 128 G_odd, where G_even
    # and G_odd sum the gradients at even and odd positions. 16 full passes and
    # a 17th with G_even = -32,896 and G_odd = 98,433 end exactly on the bounds.
    operand = [-128 if i % 2 == 0 else 127 for i in range(model.TILE_BYTES)]
    full = [-128 if i % 2 == 0 else 127 for i in range(model.TILE_BYTES)]
    even = list(range(0, 2 * 257, 2))
    odd = list(range(1, 2 * 776, 2))
    last_mask = bits(*(even + odd))
    last = [-128 if i % 2 == 0 else (8 if i == odd[-1] else 127) for i in sorted(even + odd)]
    tiles = 17
    stream = model.build_job_stream(tiles, 1, [operand] * tiles, [[FULL]] * 16 + [[last_mask]],
                                    [[full]] * 16 + [[last]])
    engine = Engine('sge_eco1')
    engine.bank[9] = [12345] * 8

    result = engine.run_job(tiles, 1, 9, 0, stream)

    assert result.sums == [on_bounds()]
    assert result.clamped is False and result.saturated is False
    assert engine.saturated is False

    # one more position of the last pass would clamp every sum
    result = engine.run_job(1, 1, 9, 1, one_pass_stream(operand, bits(2), [-128]))
    assert result.clamped is True
    assert result.sums == [on_bounds()]


def test_clamp_in_an_earlier_write_back_of_the_job():
    engine = eco_engine()
    engine.bank[10] = [0] * 8
    operand = [tile_of(0, {DELTA_AT: 1})]
    stream = model.build_job_stream(1, 2, operand, [[bits(DELTA_AT - 2), bits(DELTA_AT - 2)]],
                                    [[[1], [1]]])

    result = engine.run_job(1, 2, 9, 1, stream)

    assert result.sums == [on_bounds(), [0, 0, 1, 0, 0, 0, 0, 0]]
    assert result.saturated is True


def test_field_holds_until_cleared_and_the_flag_starts_each_job():
    engine = eco_engine()
    assert engine.run_job(1, 1, 9, 1, single_sum_stream(7, -1)).saturated is True

    result = engine.run_job(1, 1, 9, 1, single_sum_stream(6, -1))
    assert result.saturated is False
    assert engine.saturated is True

    assert engine.write_status(0x7E) is True
    assert engine.write_status(0x80, strobe=0b1110) is True
    assert engine.write_status(0x80) is False
    engine.run_job(1, 1, 9, 1, single_sum_stream(6, 1))
    assert engine.saturated is False


def test_error_ended_job_never_sets_the_field():
    engine = eco_engine()
    stream = single_sum_stream(5, -1)
    stream[-1] = Beat(0, END, False)

    result = engine.run_job(1, 1, 9, 1, stream)

    assert result.error and not result.done
    assert result.error_info == END | 4 | (1 << 16)
    assert result.clamped is True and result.saturated is False
    assert engine.saturated is False
    assert engine.bank[9] == [None] * 8


def test_core_reset_ends_a_clamped_job_without_the_field():
    engine = eco_engine()
    stream = single_sum_stream(3, -1)

    # the reset comes with the end-of-job beat still waiting
    result = engine.run_job(1, 1, 9, 1, stream, core_reset_after=len(stream) - 1)

    assert result.aborted and not result.done and not result.error
    assert result.out_beats == []
    assert result.clamped is True and result.saturated is False
    assert engine.saturated is False
    assert engine.bank[9] == [None] * 8

    # the next job's flag starts from 0
    engine.bank[9] = on_bounds()
    result = engine.run_job(1, 1, 9, 1, single_sum_stream(3, 1))
    assert result.done and result.saturated is False


def test_lite_reset_clears_and_a_held_event_carries_its_own_flag():
    engine = eco_engine()
    engine.run_job(1, 1, 9, 1, single_sum_stream(1, -1))
    assert engine.saturated is True

    # held event of a job that did not clamp
    held = engine.run_job(1, 1, 9, 1, single_sum_stream(1, 0), hold_event=True)
    assert engine.saturated is True
    engine.lite_reset()
    assert engine.saturated is False and engine.positions == 0
    engine.report(held)
    assert engine.saturated is False and engine.positions == 1

    # held event of a clamped job
    held = engine.run_job(1, 1, 9, 1, single_sum_stream(4, 1), hold_event=True)
    engine.lite_reset()
    engine.report(held)
    assert engine.saturated is True


def test_event_wins_over_a_clear_in_its_cycle():
    engine = eco_engine()
    clamped = engine.run_job(1, 1, 9, 1, single_sum_stream(0, 1), hold_event=True)
    assert engine.saturated is False
    assert engine.write_status(0x80, event=clamped) is True
    assert engine.write_status(0x80) is False

    quiet = engine.run_job(1, 1, 9, 1, single_sum_stream(0, 0), hold_event=True)
    engine.report(clamped)
    assert engine.write_status(0x80, event=quiet) is False

    with pytest.raises(ValueError):
        engine.report(engine.run_job(1, 1, 9, 1, single_sum_stream(0, 0)[:-1] + [Beat(0, END, False)]))


def test_flag_unknown_on_a_power_up_channel():
    engine = Engine('sge_eco1')
    result = engine.run_job(1, 1, 9, 1, single_sum_stream(0, 1))
    assert result.clamped is None and result.saturated is None
    assert engine.saturated is None

    engine.bank[9] = on_bounds()
    engine.run_job(1, 1, 9, 1, single_sum_stream(0, 1))
    assert engine.saturated is True
