"""Mangerite-CME model tests"""

import random

import pytest

import mangerite_model as m


def constant_tables(node, inks):
    grid = [[[node] * m.GRID_NODES for _ in range(m.GRID_NODES)] for _ in range(m.GRID_NODES)]
    table = [[list(inks)] * m.LIGHT_NODES for _ in range(m.HUE_NODES)]
    return m.Tables([m.identity_curve()] * 3, m.pack_lut3d(grid), m.pack_split(table))


def random_tables(seed):
    rng = random.Random(seed)
    grid = [[[(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024))
              for _ in range(m.GRID_NODES)] for _ in range(m.GRID_NODES)] for _ in range(m.GRID_NODES)]
    table = [[[rng.randrange(256) for _ in range(6)] for _ in range(m.LIGHT_NODES)]
             for _ in range(m.HUE_NODES)]
    curves = [[rng.randrange(8192) for _ in range(m.CURVE_NODES)] for _ in range(3)]
    return m.Tables(curves, m.pack_lut3d(grid), m.pack_split(table)), grid, table


@pytest.mark.parametrize("nodes", [17, 33, 65])
def test_identity_curve_is_exact(nodes):
    curve = m.identity_curve(nodes)
    for x in range(4096):
        assert m.curve(curve, x) == x


@pytest.mark.parametrize("nodes", [17, 33, 65])
def test_inverting_curve_maps_4095_to_1(nodes):
    curve = m.inverting_curve(nodes)
    assert m.curve(curve, 4095) == 1
    assert m.curve(curve, 0) == 4095


def test_curve_clamps_and_falls():
    curve = [8191] + [0] * (m.CURVE_NODES - 1)
    spacing = 4096 // (m.CURVE_NODES - 1)
    shift = spacing.bit_length() - 1
    assert m.curve(curve, 0) == 4095
    assert m.curve(curve, spacing // 2) == 4095
    assert m.curve(curve, 3 * spacing // 4) == (8191 * (spacing // 4) + spacing // 2) >> shift
    assert m.curve(curve, spacing) == 0


def test_limit_1023_is_unity():
    for blend in range(0, 255 * 2048 + 1, 7):
        assert m.ink_limit(blend, 1023) == (blend + 1024) >> 11


def test_limit_1023_rounds_half_codes_up():
    assert m.ink_limit(2048 * 100 + 1024, 1023) == 101
    assert (2048 * 100 + 1024) * 1023 + (1 << 20) >> 21 == 100


def test_limit_0_is_zero():
    for blend in range(0, 255 * 2048 + 1, 7):
        assert m.ink_limit(blend, 0) == 0


def test_white_lands_on_last_nodes():
    assert m.grid_cell(4095) == (7, 512)
    assert m.hue_cell(1023) == (31, 32)
    assert m.light_cell(1023) == (15, 64)
    tables, grid, table = random_tables(1)
    tables.curves = [m.identity_curve()] * 3
    hue, lightness, limit = grid[8][8][8]
    t = m.trace(tables, 4095, 4095, 4095)
    assert (t["hue"], t["lightness"], t["limit"]) == (hue, lightness, limit)


def test_white_node_with_zero_ink():
    tables = constant_tables((1023, 1023, 1023), [0] * 6)
    assert m.pixel(tables, 4095, 4095, 4095) == [0] * 6


def test_black_lands_on_first_nodes():
    tables, grid, table = random_tables(2)
    tables.curves = [m.identity_curve()] * 3
    t = m.trace(tables, 0, 0, 0)
    assert (t["hue"], t["lightness"], t["limit"]) == grid[0][0][0]


def test_ties_give_equal_blends():
    rng = random.Random(3)
    for _ in range(2000):
        c = [[[rng.randrange(1024) for _ in range(2)] for _ in range(2)] for _ in range(2)]
        a, b = rng.randrange(513), rng.randrange(513)
        # Each tie lies on the border of two or more cases
        for pr, pg, pb in ((a, a, b), (a, b, a), (b, a, a), (a, a, a)):
            values = {m.tetra(c, pr, pg, pb, case) for case in range(1, 7)
                      if case_holds_at_border(case, pr, pg, pb)}
            assert len(values) == 1


def case_holds_at_border(case, pr, pg, pb):
    order = {1: (pr, pg, pb), 2: (pr, pb, pg), 3: (pb, pr, pg), 4: (pg, pr, pb), 5: (pg, pb, pr), 6: (pb, pg, pr)}
    first, second, third = order[case]
    return first >= second >= third


def test_constant_tables_give_constant_inks():
    inks = [10, 20, 30, 40, 50, 60]
    tables = constant_tables((300, 700, 1023), inks)
    rng = random.Random(4)
    for _ in range(200):
        assert m.pixel(tables, rng.randrange(4096), rng.randrange(4096), rng.randrange(4096)) == inks


def test_lut3d_words_use_200_addresses():
    addresses = {m.lut3d_address(r, g, b0) for r in range(9) for g in range(9) for b0 in range(8)}
    assert addresses == set(range(m.LUT3D_USED_WORDS))
    for r0 in range(8):
        for g0 in range(8):
            banks = {m.lut3d_bank(r0 + dr, g0 + dg) for dr in range(2) for dg in range(2)}
            assert banks == {0, 1, 2, 3}


def test_split_words_use_153_addresses():
    addresses = {m.split_address(h, l) for h in range(33) for l in range(17)}
    assert addresses == set(range(m.SPLIT_USED_WORDS))
    slots = {(m.split_bank(h, l), m.split_address(h, l)) for h in range(33) for l in range(17)}
    assert len(slots) == 33 * 17


def test_packing_round_trip():
    tables, grid, table = random_tables(5)
    for r in range(9):
        for g in range(9):
            for b in range(9):
                b0 = min(b, 7)
                word = tables.lut3d[m.lut3d_bank(r, g)][m.lut3d_address(r, g, b0)]
                bits = word >> 30 if b == 8 else word
                assert m.unpack_node(bits & m.MASK30) == grid[r][g][b]
    for h in range(33):
        for l in range(17):
            word = tables.split[m.split_bank(h, l)][m.split_address(h, l)]
            assert m.unpack_inks(word) == table[h][l]


def test_linear_grid_is_linear():
    grid = [[[(min(128 * r, 1023), 0, 1023) for b in range(9)] for g in range(9)] for r in range(9)]
    table = [[[0] * 6] * m.LIGHT_NODES for _ in range(m.HUE_NODES)]
    tables = m.Tables([m.identity_curve()] * 3, m.pack_lut3d(grid), m.pack_split(table))
    rng = random.Random(6)
    for _ in range(500):
        red = rng.randrange(0, 3584)
        t = m.trace(tables, red, rng.randrange(4096), rng.randrange(4096))
        assert t["t"][0] == 128 * (red + (red >> 11))


def test_random_pixels_stay_in_range():
    tables, _, _ = random_tables(7)
    rng = random.Random(8)
    for _ in range(3000):
        inks = m.pixel(tables, rng.randrange(4096), rng.randrange(4096), rng.randrange(4096))
        assert all(0 <= i <= 255 for i in inks)
