"""Mangerite-CME reference model"""

CURVE_NODES = 17
GRID_NODES = 9
HUE_NODES = 33
LIGHT_NODES = 17
BANKS = 4
BANK_WORDS = 256
LUT3D_USED_WORDS = 200
SPLIT_USED_WORDS = 153

MASK10 = (1 << 10) - 1
MASK13 = (1 << 13) - 1
MASK30 = (1 << 30) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1


def curve_shift(nodes=CURVE_NODES):
    spacing = 4096 // (nodes - 1)
    if spacing * (nodes - 1) != 4096 or spacing & (spacing - 1):
        raise ValueError(f"CURVE_NODES {nodes} does not give a power-of-two spacing")
    return spacing.bit_length() - 1


def identity_curve(nodes=CURVE_NODES):
    spacing = 4096 // (nodes - 1)
    return [i * spacing for i in range(nodes)]


def inverting_curve(nodes=CURVE_NODES):
    spacing = 4096 // (nodes - 1)
    return [4096 - i * spacing for i in range(nodes)]


# Input curves

def curve(nodes, x):
    shift = curve_shift(len(nodes))
    spacing = 1 << shift
    segment = x >> shift
    fraction = x & (spacing - 1)
    difference = nodes[segment + 1] - nodes[segment]
    assert -(1 << 13) <= difference < (1 << 13)
    value = nodes[segment] * spacing + difference * fraction
    assert value >= 0
    return min((value + spacing // 2) >> shift, 4095)


# 3D grid indexing and bank layout

def grid_cell(y):
    wide = y + ((y >> 11) & 1)
    cell = min(wide >> 9, 7)
    return cell, wide - 512 * cell


def lut3d_bank(r, g):
    return 2 * (g & 1) + (r & 1)


def lut3d_address(r, g, b0):
    return (5 * (r >> 1) + (g >> 1)) * 8 + b0


def pack_node(hue, lightness, limit):
    return (hue & MASK10) | ((lightness & MASK10) << 10) | ((limit & MASK10) << 20)


def unpack_node(bits):
    return bits & MASK10, (bits >> 10) & MASK10, (bits >> 20) & MASK10


def pack_lut3d(grid, spare=None):
    """Pack grid[r][g][b] = (hue, lightness, limit) into four banks of 64-bit words.

    spare[k][w], when given, fills bits 63:60 of used words and all of the
    unused words, so that a read-back sees every stored bit.
    """
    banks = [[0] * BANK_WORDS for _ in range(BANKS)]
    if spare is not None:
        for k in range(BANKS):
            for w in range(BANK_WORDS):
                banks[k][w] = spare[k][w] & MASK64
    for r in range(GRID_NODES):
        for g in range(GRID_NODES):
            k = lut3d_bank(r, g)
            for b0 in range(GRID_NODES - 1):
                w = lut3d_address(r, g, b0)
                low = pack_node(*grid[r][g][b0])
                high = pack_node(*grid[r][g][b0 + 1])
                top = banks[k][w] & (0xF << 60)
                banks[k][w] = top | (high << 30) | low
    return banks


def lut3d_corners(banks, cells):
    """Read one word of each bank and return C[dr][dg][db] as (hue, lightness, limit)."""
    r0, g0, b0 = cells
    corners = [[[None, None] for _ in range(2)] for _ in range(2)]
    for dr in range(2):
        for dg in range(2):
            r, g = r0 + dr, g0 + dg
            word = banks[lut3d_bank(r, g)][lut3d_address(r, g, b0)]
            corners[dr][dg][0] = unpack_node(word & MASK30)
            corners[dr][dg][1] = unpack_node((word >> 30) & MASK30)
    return corners


# Tetrahedral blend

def tetra_case(pr, pg, pb):
    if pr >= pg >= pb:
        return 1
    if pr >= pb > pg:
        return 2
    if pb > pr >= pg:
        return 3
    if pg > pr >= pb:
        return 4
    if pg >= pb > pr:
        return 5
    if pb > pg > pr:
        return 6
    raise AssertionError((pr, pg, pb))


def tetra(c, pr, pg, pb, case=None):
    """c[dr][dg][db] scalar corners; returns T unrounded."""
    if case is None:
        case = tetra_case(pr, pg, pb)
    c000, c100, c010, c001 = c[0][0][0], c[1][0][0], c[0][1][0], c[0][0][1]
    c110, c101, c011, c111 = c[1][1][0], c[1][0][1], c[0][1][1], c[1][1][1]
    if case == 1:
        terms = (c100 - c000) * pr + (c110 - c100) * pg + (c111 - c110) * pb
    elif case == 2:
        terms = (c100 - c000) * pr + (c101 - c100) * pb + (c111 - c101) * pg
    elif case == 3:
        terms = (c001 - c000) * pb + (c101 - c001) * pr + (c111 - c101) * pg
    elif case == 4:
        terms = (c010 - c000) * pg + (c110 - c010) * pr + (c111 - c110) * pb
    elif case == 5:
        terms = (c010 - c000) * pg + (c011 - c010) * pb + (c111 - c011) * pr
    else:
        terms = (c001 - c000) * pb + (c011 - c001) * pg + (c111 - c011) * pr
    return 512 * c000 + terms


def lut3d(banks, y_red, y_green, y_blue):
    """Return the unrounded blends (T_hue, T_lightness, T_limit)."""
    cr, pr = grid_cell(y_red)
    cg, pg = grid_cell(y_green)
    cb, pb = grid_cell(y_blue)
    corners = lut3d_corners(banks, (cr, cg, cb))
    result = []
    for field in range(3):
        scalar = [[[corners[dr][dg][db][field] for db in range(2)] for dg in range(2)] for dr in range(2)]
        result.append(tetra(scalar, pr, pg, pb))
    return tuple(result)


def round9(t):
    return (t + 256) >> 9


# Split table indexing and bank layout

def hue_cell(hue):
    wide = hue + ((hue >> 9) & 1)
    cell = min(wide >> 5, 31)
    return cell, wide - 32 * cell


def light_cell(lightness):
    wide = lightness + ((lightness >> 9) & 1)
    cell = min(wide >> 6, 15)
    return cell, wide - 64 * cell


def split_bank(h, l):
    return 2 * (l & 1) + (h & 1)


def split_address(h, l):
    return 9 * (h >> 1) + (l >> 1)


def pack_inks(inks):
    word = 0
    for i, ink in enumerate(inks):
        word |= (ink & 0xFF) << (8 * i)
    return word


def unpack_inks(word):
    return [(word >> (8 * i)) & 0xFF for i in range(6)]


def pack_split(table, spare=None):
    """Pack table[h][l] = six inks (C, M, Y, K, light C, light M) into four banks of 48-bit words."""
    banks = [[0] * BANK_WORDS for _ in range(BANKS)]
    if spare is not None:
        for k in range(BANKS):
            for w in range(BANK_WORDS):
                banks[k][w] = spare[k][w] & MASK48
    for h in range(HUE_NODES):
        for l in range(LIGHT_NODES):
            banks[split_bank(h, l)][split_address(h, l)] = pack_inks(table[h][l])
    return banks


def split_blend(banks, hue, lightness):
    """Return the six unrounded blends B."""
    hc, hf = hue_cell(hue)
    lc, lf = light_cell(lightness)
    v = [[unpack_inks(banks[split_bank(hc + dh, lc + dl)][split_address(hc + dh, lc + dl)])
          for dl in range(2)] for dh in range(2)]
    blends = []
    for ink in range(6):
        rows = [32 * v[0][dl][ink] + (v[1][dl][ink] - v[0][dl][ink]) * hf for dl in range(2)]
        blends.append(64 * rows[0] + (rows[1] - rows[0]) * lf)
    return blends


# Ink limit

def ink_limit(blend, limit):
    return (blend * (limit + 1) + (1 << 20)) >> 21


# Whole pixel

class Tables:
    def __init__(self, curves, lut3d_banks, split_banks):
        self.curves = [list(c) for c in curves]
        self.lut3d = [list(b) for b in lut3d_banks]
        self.split = [list(b) for b in split_banks]


def trace(tables, red, green, blue):
    """Every intermediate of one pixel, as a dict."""
    y = [curve(tables.curves[c], x) for c, x in enumerate((red, green, blue))]
    t_hue, t_light, t_limit = lut3d(tables.lut3d, *y)
    hue, lightness, limit = round9(t_hue), round9(t_light), round9(t_limit)
    assert 0 <= hue <= 1023 and 0 <= lightness <= 1023 and 0 <= limit <= 1023
    blends = split_blend(tables.split, hue, lightness)
    inks = [ink_limit(b, limit) for b in blends]
    assert all(0 <= i <= 255 for i in inks)
    return {"curve": y, "cells": [grid_cell(v) for v in y],
            "t": (t_hue, t_light, t_limit), "hue": hue, "lightness": lightness, "limit": limit,
            "hue_cell": hue_cell(hue), "light_cell": light_cell(lightness),
            "blend": blends, "inks": inks}


def pixel(tables, red, green, blue):
    return trace(tables, red, green, blue)["inks"]


def pixel_word(tables, data):
    """data is px_in_data ({B, G, R}); returns ink_out_data ({light M, ..., C})."""
    red, green, blue = data & 0xFFF, (data >> 12) & 0xFFF, (data >> 24) & 0xFFF
    return pack_inks(pixel(tables, red, green, blue))
