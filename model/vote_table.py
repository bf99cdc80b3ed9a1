"""Vote table training for the Hough track finder.

Chamber figures (9 superlayers, 5 axial and 4 stereo, sensitive radius from
about 16 cm to 1.2 m, stereo wires tilted by a few tens of mrad) are taken from
the talk "Belle II CDC trigger: neurotrigger and 3D Hough", sections
"Introduction - CDC Trigger" and "3D Finder Training". The equal spacing of the
superlayers, the stereo angle of each superlayer, the polar acceptance and the
curvature range are project assumptions.
"""

import math

import numpy as np

SUPERLAYERS = 9
CURVATURES = 16
DIPS = 8
PHI_BINS = 256
SECTOR_BINS = 32
BIN_RAD = 2.0 * math.pi / PHI_BINS

# chamber, from the talk
INNER_RADIUS_M = 0.16
OUTER_RADIUS_M = 1.20

# project assumptions
STEREO_ANGLE_RAD = {1: 0.046, 3: -0.055, 5: 0.063, 7: -0.071}
CURVATURE_STEP_PER_M = 0.4
THETA_MIN_DEG = 17.0
THETA_MAX_DEG = 150.0
WEIGHT_MAX = 7

# training grid
CURVATURE_SAMPLES = 24
PHI_SAMPLES = 8
COS_THETA_SAMPLES = 96


def radius(superlayer):
    pitch = (OUTER_RADIUS_M - INNER_RADIUS_M) / SUPERLAYERS
    return INNER_RADIUS_M + (superlayer + 0.5) * pitch


def is_axial(superlayer):
    return superlayer % 2 == 0


def curvature(bin_index):
    """Signed curvature (1/m) at the centre of a curvature bin."""
    return (bin_index - 7.5) * CURVATURE_STEP_PER_M


def dip_bin(theta_rad):
    span = math.radians(THETA_MAX_DEG - THETA_MIN_DEG)
    index = np.floor((theta_rad - math.radians(THETA_MIN_DEG)) / span * DIPS)
    return np.clip(index, 0, DIPS - 1).astype(int)


def hit_azimuth(phi0, kappa, r, theta=None, stereo_angle=0.0):
    """Azimuth (rad) at which a track from the origin crosses radius r.

    For a stereo superlayer the segment finder reports the wire's azimuth at
    the chamber centre, which differs from the crossing point by the stereo
    shift z tan(alpha) / r.
    """
    x = kappa * r / 2.0
    azimuth = phi0 - np.arcsin(x)
    if theta is not None and stereo_angle != 0.0:
        path = np.where(np.abs(kappa) > 1e-9,
                        2.0 * np.arcsin(x) / np.where(kappa == 0, 1, kappa), r)
        z = path / np.tan(theta)
        azimuth = azimuth - z * math.tan(stereo_angle) / r
    return azimuth


def reaches(kappa, r):
    return np.abs(kappa) * r / 2.0 < 1.0


def _samples(bin_index):
    step = CURVATURE_STEP_PER_M
    low = curvature(bin_index) - step / 2
    kappa = low + (np.arange(CURVATURE_SAMPLES) + 0.5) * step / CURVATURE_SAMPLES
    phi0 = (np.arange(PHI_SAMPLES) + 0.5) / PHI_SAMPLES - 0.5
    cos_low = math.cos(math.radians(THETA_MAX_DEG))
    cos_high = math.cos(math.radians(THETA_MIN_DEG))
    cos_theta = cos_low + (np.arange(COS_THETA_SAMPLES) + 0.5) * (cos_high - cos_low) / COS_THETA_SAMPLES
    kappa, phi0, cos_theta = np.meshgrid(kappa, phi0 * BIN_RAD, cos_theta, indexing="ij")
    return kappa.ravel(), phi0.ravel(), np.arccos(cos_theta.ravel())


def _centre(offsets):
    # the median, so a wide spread at large radius still points at the middle
    return int(np.rint(np.median(offsets)))


def _weight(fraction, best):
    if fraction <= 0.0 or best <= 0.0:
        return 0
    return max(1, int(round(WEIGHT_MAX * fraction / best)))


def train(band):
    """Return the table as entries[l][c] = ((o0, w0, d0), (o1, w1, d1))."""
    raw = [[None] * CURVATURES for _ in range(SUPERLAYERS)]
    for c in range(CURVATURES):
        kappa, phi0, theta = _samples(c)
        total = kappa.size
        dips = dip_bin(theta)
        for l in range(SUPERLAYERS):
            r = radius(l)
            inside = reaches(kappa, r)
            if inside.sum() < total / 2:
                raw[l][c] = ((0, 0.0, 0), (0, 0.0, 0))
                continue
            alpha = STEREO_ANGLE_RAD.get(l, 0.0)
            azimuth = hit_azimuth(phi0[inside], kappa[inside], r, theta[inside], alpha)
            offset = -np.rint(azimuth / BIN_RAD).astype(int)
            if is_axial(l):
                centre = _centre(offset)
                raw[l][c] = ((centre, np.mean(offset == centre) * inside.mean(), 0), (0, 0.0, 0))
                continue
            inside_dips = dips[inside]
            populations = np.bincount(inside_dips, minlength=DIPS)
            order = sorted(range(DIPS), key=lambda d: (-populations[d], d))
            branches = []
            for d in order[:2]:
                chosen = offset[inside_dips == d]
                centre = _centre(chosen)
                branches.append((centre, np.mean(chosen == centre) * inside.mean(), d))
            raw[l][c] = tuple(branches)

    entries = [[None] * CURVATURES for _ in range(SUPERLAYERS)]
    for c in range(CURVATURES):
        best = max(branch[1] for l in range(SUPERLAYERS) for branch in raw[l][c])
        for l in range(SUPERLAYERS):
            branches = []
            for offset, fraction, dip in raw[l][c]:
                weight = _weight(fraction, best)
                if abs(offset) > band:
                    weight = 0
                if weight == 0:
                    offset, dip = 0, 0
                branches.append((offset, weight, dip))
            if is_axial(l):
                branches[0] = (branches[0][0], branches[0][1], 0)
                branches[1] = (0, 0, 0)
            entries[l][c] = tuple(branches)
    return entries


def pack(entry):
    (o0, w0, d0), (o1, w1, d1) = entry
    return ((o0 & 0xFF) | (w0 << 8) | (d0 << 11) | ((o1 & 0xFF) << 14)
            | (w1 << 22) | (d1 << 25))


def unpack(word, superlayer):
    def signed(value):
        return value - 256 if value & 0x80 else value

    o0 = signed(word & 0xFF)
    w0 = (word >> 8) & 7
    d0 = (word >> 11) & 7
    o1 = signed((word >> 14) & 0xFF)
    w1 = (word >> 22) & 7
    d1 = (word >> 25) & 7
    if is_axial(superlayer):
        return ((o0, w0, 0), (0, 0, 0))
    return ((o0, w0, d0), (o1, w1, d1))


def words(entries):
    """Table words in register order (address 0x400 + 4 (16 l + c))."""
    return [pack(entries[l][c]) for l in range(SUPERLAYERS) for c in range(CURVATURES)]


def delivered_sectors(phi, band):
    home = phi >> 5
    local = phi & 31
    sectors = {home}
    if local < band:
        sectors.add((home - 1) % 8)
    if local > 31 - band:
        sectors.add((home + 1) % 8)
    return sectors


def describe(entries):
    lines = []
    for l in range(SUPERLAYERS):
        cells = []
        for c in range(CURVATURES):
            (o0, w0, d0), (o1, w1, d1) = entries[l][c]
            if is_axial(l):
                cells.append(f"{o0:+3d}/{w0}")
            else:
                cells.append(f"{o0:+3d}/{w0}/{d0} {o1:+3d}/{w1}/{d1}")
        lines.append(f"SL{l}: " + "  ".join(cells))
    return "\n".join(lines)


if __name__ == "__main__":
    import sys

    print(describe(train(int(sys.argv[1]) if len(sys.argv) > 1 else 4)))
