# -------------------------------------------------------------------
# rpu_model.py  Bit-exact fixed-point model of the rpu block
# -------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from rpu_solver import solve_update

# -------------------------------------------------------------------
# Constants
# -------------------------------------------------------------------

PASSES          = 8
CONFIG_BEATS    = 12
HEIGHT_INVALID  = 0x8000
HEIGHT_LIMIT    = 32767
J_MIN           = -(1 << 16)
J_MAX           = (1 << 16) - 1
H_MIN           = -(1 << 23)
H_MAX           = (1 << 23) - 1
SUM_BITS        = 50
ORIGIN_LIMIT    = 63
D_LOW           = 1 << 15
D_HIGH          = 1 << 17
GE_FLOOR        = 1 << 16

STATUS_NO_TEMPLATE  = 1 << 0
STATUS_DROPPED      = 1 << 1
STATUS_JACOBIAN_SAT = 1 << 2
STATUS_UPDATE_SAT   = 1 << 3
STATUS_SOLVE_FLOOR  = 1 << 4

STATUS_NAMES = ("no_template", "dropped", "jacobian_sat", "update_sat", "solve_floor")

# Term order of the accumulator: upper triangle of A by rows, then b
TERM_PAIRS = [(i, j) for i in range(8) for j in range(i, 8)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def scale_log2(width):
    k = 4
    while (1 << k) < width // 2:
        k += 1
    return k


def size_ok(width, height):
    return 32 <= width <= 256 and width % 4 == 0 and 8 <= height <= 64


# -------------------------------------------------------------------
# Configuration packet
# -------------------------------------------------------------------

@dataclass
class FrameConfig:
    roi_x:     int
    roi_y:     int
    width:     int
    height:    int
    h:         list
    foe_x:     int
    foe_y:     int
    threshold: int
    camera_h:  int

    def words(self):
        words = [
            (self.roi_x & 0xFFFF) | (self.roi_y & 0xFFFF) << 16,
            (self.width & 0xFFFF) | (self.height & 0xFFFF) << 16,
        ]
        words += [value & 0xFFFFFF for value in self.h]
        words.append((self.foe_x & 0xFFFF) | (self.foe_y & 0xFFFF) << 16)
        words.append((self.threshold & 0xFFFF) | (self.camera_h & 0xFFFF) << 16)
        return words


def parse_config(words):
    return FrameConfig(
        roi_x=words[0] & 0xFFFF,
        roi_y=words[0] >> 16 & 0xFFFF,
        width=words[1] & 0xFFFF,
        height=words[1] >> 16 & 0xFFFF,
        h=[signed(words[2 + i], 24) for i in range(8)],
        foe_x=signed(words[10], 16),
        foe_y=signed(words[10] >> 16, 16),
        threshold=words[11] & 0xFFFF,
        camera_h=words[11] >> 16 & 0xFFFF,
    )


# -------------------------------------------------------------------
# Warp, sampler and Jacobian of one pass
# -------------------------------------------------------------------

@dataclass
class PassData:
    valid:   np.ndarray
    r:       np.ndarray
    gx:      np.ndarray
    gy:      np.ndarray
    j:       np.ndarray = None
    sat:     bool = False


class FormatError(Exception):
    pass


def check_range(name, values, bits, mask):
    if not mask.any():
        return
    low = int(values[mask].min())
    high = int(values[mask].max())
    if low < -(1 << (bits - 1)) or high >= 1 << (bits - 1):
        raise FormatError(f"{name} leaves {bits} signed bits: {low} .. {high}")


def warp_sample(template, current, h, dox, doy, with_jacobian):
    height, width = template.shape
    k = scale_log2(width)
    shift = 7 - k

    v, u = np.mgrid[0:height, 0:width]
    u = u.ravel().astype(np.int64)
    v = v.ravel().astype(np.int64)
    xq = (u - width // 2) * (1 << shift)
    yq = (v - height // 2) * (1 << shift)

    # warp
    h11, h12, h13, h21, h22, h23, h31, h32 = (np.int64(value) for value in h)
    nx = h11 * xq + h12 * yq + (h13 << 7)
    ny = h21 * xq + h22 * yq + (h23 << 7)
    dd = h31 * xq + h32 * yq + (1 << 27)
    nxq = nx >> 11
    nyq = ny >> 11
    dq = dd >> 11
    in_range = (dq >= D_LOW) & (dq < D_HIGH)
    recip = np.where(in_range, (1 << 32) // np.where(in_range, dq, 1 << 16), 0)

    xp_full = nxq * recip
    yp_full = nyq * recip
    uq = (xp_full >> (28 - k)) + ((width // 2 + dox) << 4)
    vq = (yp_full >> (28 - k)) + ((height // 2 + doy) << 4)
    x0 = uq >> 4
    y0 = vq >> 4
    fx = uq & 15
    fy = vq & 15
    valid = in_range & (x0 >= 0) & (x0 <= width - 2) & (y0 >= 0) & (y0 <= height - 2)

    # sampler
    x0 = np.where(valid, x0, 0)
    y0 = np.where(valid, y0, 0)
    cur = current.astype(np.int64)
    p00 = cur[y0, x0]
    p10 = cur[y0, x0 + 1]
    p01 = cur[y0 + 1, x0]
    p11 = cur[y0 + 1, x0 + 1]
    tpl = template.astype(np.int64).ravel()
    a = 16 - fx
    c = 16 - fy
    top = p00 * a + p10 * fx
    bottom = p01 * a + p11 * fx
    iw = top * c + bottom * fy
    gx = (p10 - p00) * c + (p11 - p01) * fy
    gy = (p01 - p00) * a + (p11 - p10) * fx
    r = iw - (tpl << 8)
    data = PassData(valid=valid, r=r, gx=gx, gy=gy)
    if not with_jacobian:
        return data

    xr = (xq * recip) >> 11
    yr = (yq * recip) >> 11
    rr = recip >> 4
    xp = xp_full >> 20
    yp = yp_full >> 20
    for name, values in (("Nxq", nxq), ("Nyq", nyq)):
        check_range(name, values, 24, np.ones_like(valid))
    for name, values in (("xr", xr), ("yr", yr), ("rr", rr), ("xp", xp), ("yp", yp)):
        check_range(name, values, 16, valid)

    # Jacobian
    q = (gx * xp + gy * yp) >> 8
    raw = np.stack([
        (gx * xr) >> 13,
        (gx * yr) >> 13,
        (gx * rr) >> 13,
        (gy * xr) >> 13,
        (gy * yr) >> 13,
        (gy * rr) >> 13,
        (-(q * xr)) >> 17,
        (-(q * yr)) >> 17,
    ], axis=1)
    j = np.clip(raw, J_MIN, J_MAX)
    clamped = (raw != j).any(axis=1)
    data.j = np.where(valid[:, None], j, 0)
    data.sat = bool((clamped & valid).any())
    return data


def robust_shift(r, valid, threshold):
    """Shift s of the weight 2^-s, or -1 for weight 0."""
    if threshold == 0:
        return np.where(valid, 0, -1)
    magnitude = np.abs(r)
    s = np.full(r.shape, -1, dtype=np.int64)
    s = np.where(magnitude <= 4 * threshold, 2, s)
    s = np.where(magnitude <= 2 * threshold, 1, s)
    s = np.where(magnitude <= threshold, 0, s)
    return np.where(valid, s, -1)


def accumulate(data, threshold):
    s = robust_shift(data.r, data.valid, threshold)
    keep = s >= 0
    s_safe = np.where(keep, s, 0)
    wj = np.where(keep[:, None], data.j >> s_safe[:, None], 0)
    wr = np.where(keep, data.r >> s_safe, 0)
    products = data.j.T @ wj
    rhs = data.j.T @ wr
    sums = [int(products[i, j]) for i, j in TERM_PAIRS] + [int(value) for value in rhs]
    for value in sums:
        if not -(1 << (SUM_BITS - 1)) <= value < 1 << (SUM_BITS - 1):
            raise FormatError(f"sum {value} leaves {SUM_BITS} bits")
    return sums


# -------------------------------------------------------------------
# Homography update
# -------------------------------------------------------------------

def update(h, delta):
    result = []
    saturated = False
    for value, step in zip(h, delta):
        total = value + step
        if total < H_MIN or total > H_MAX:
            saturated = True
            total = min(max(total, H_MIN), H_MAX)
        result.append(total)
    return result, saturated


# -------------------------------------------------------------------
# Parallax
# -------------------------------------------------------------------

def heights(data, width, height, config):
    v, u = np.mgrid[0:height, 0:width]
    du = (u.ravel().astype(np.int64) << 4) - config.foe_x
    dv = (v.ravel().astype(np.int64) << 4) - config.foe_y
    ge = data.gx * du + data.gy * dv
    ok = data.valid & (np.abs(ge) >= GE_FLOOR)
    numerator = data.r * config.camera_h
    denominator = np.where(ok, ge, 1)
    quotient = np.abs(numerator) // np.abs(denominator)
    value = np.where((numerator < 0) != (denominator < 0), -quotient, quotient)
    value = np.clip(value, -HEIGHT_LIMIT, HEIGHT_LIMIT)
    return np.where(ok, value & 0xFFFF, HEIGHT_INVALID)


# -------------------------------------------------------------------
# Frame with a template
# -------------------------------------------------------------------

@dataclass
class FrameResult:
    h:        list
    status:   int
    heights:  np.ndarray = None
    trace:    list = field(default_factory=list)


def align(template, current, config, dox, doy):
    k = scale_log2(config.width)
    h = list(config.h)
    status = 0
    trace = []
    for _ in range(PASSES):
        data = warp_sample(template, current, h, dox, doy, True)
        sums = accumulate(data, config.threshold)
        delta, delta_sat, floor = solve_update(sums, k)
        h_next, saturated = update(h, delta)
        saturated |= delta_sat
        trace.append({"h": h, "sums": sums, "delta": delta,
                      "valid": int(data.valid.sum()), "floor": floor})
        if data.sat:
            status |= STATUS_JACOBIAN_SAT
        if saturated:
            status |= STATUS_UPDATE_SAT
        if floor:
            status |= STATUS_SOLVE_FLOOR
        h = h_next
    final = warp_sample(template, current, h, dox, doy, False)
    result = FrameResult(h=h, status=status, trace=trace)
    result.heights = heights(final, config.width, config.height, config)
    return result


# -------------------------------------------------------------------
# Output packets
# -------------------------------------------------------------------

LAST = 1 << 64
USER = 1 << 65


def leading_packet(status, sequence, h):
    words = [(status & 0x1F) | (sequence & 0xFFFF) << 16]
    pairs = [signed(value, 24) & 0xFFFFFFFF for value in h]
    for index in range(4):
        words.append(pairs[2 * index] | pairs[2 * index + 1] << 32)
    beats = [USER | word for word in words]
    beats[-1] |= LAST
    return beats


def height_packet(values):
    values = np.asarray(values, dtype=np.int64).reshape(-1, 4)
    words = values[:, 0] | values[:, 1] << 16 | values[:, 2] << 32 | values[:, 3] << 48
    beats = [int(word) for word in words.astype(np.uint64)]
    beats[-1] |= LAST
    return beats


# -------------------------------------------------------------------
# Stream model with ingest and reset events
# -------------------------------------------------------------------

HUNT, IDLE, EXPECT_PIXELS, SKIP_PIXELS = range(4)
CONFIG, FRAME_PIXELS, DISCARD = range(3)


class RpuModel:
    def __init__(self):
        self.output = []
        self.frames = []
        self.reset_core()

    # events

    def reset_core(self):
        self.pending = None
        self.sequence = 0
        self.dropped = False
        self.solving = None
        self.template = None
        self.mode = HUNT
        self.packet = None
        self.config = None

    def reset_pix(self, boundary_read):
        """Pixel reset; boundary_read tells whether the last pixel beat fed was read by the ingest."""
        if self.pending is not None:
            if boundary_read:
                self.finish()
            else:
                self.pending = None
                self.drop()
        elif self.mode == EXPECT_PIXELS or (self.packet and self.packet[0] in (CONFIG, FRAME_PIXELS)):
            self.drop()
        self.mode = HUNT
        self.packet = None

    def finish(self):
        if self.pending is not None:
            config, pixels = self.pending
            self.pending = None
            self.complete(config, pixels)

    # ingest

    # A frame with a template solves for eight passes before its leading
    # packet is sent, and the next frame's pixels wait for its final pass.
    # A drop decided before the ingest reads the next pixel beat is
    # therefore reported in that frame's leading packet.
    def drop(self):
        if self.solving is None:
            self.dropped = True
        else:
            position, result = self.solving
            self.output[position] |= STATUS_DROPPED
            result.status |= STATUS_DROPPED
        self.template = None

    def beat(self, tuser, tlast, data):
        self.finish()
        if self.packet is None:
            if self.mode == HUNT and not tuser:
                return
            if tuser:
                if self.mode == EXPECT_PIXELS:
                    self.drop()
                self.packet = [CONFIG, []]
            elif self.mode == EXPECT_PIXELS:
                self.packet = [FRAME_PIXELS, []]
            else:
                self.packet = [DISCARD, []]
        kind, beats = self.packet
        if kind == FRAME_PIXELS:
            self.solving = None
        if kind != DISCARD:
            beats.append(data & 0xFFFFFFFF)
        if tlast:
            self.packet = None
            self.end_packet(kind, beats)

    def end_packet(self, kind, beats):
        if kind == CONFIG:
            config = parse_config(beats + [0] * CONFIG_BEATS) if beats else None
            if len(beats) != CONFIG_BEATS or not size_ok(config.width, config.height):
                self.drop()
                self.mode = SKIP_PIXELS
            else:
                self.config = config
                self.mode = EXPECT_PIXELS
        elif kind == FRAME_PIXELS:
            config = self.config
            self.mode = IDLE
            if len(beats) != config.width * config.height // 4:
                self.drop()
            else:
                words = np.array(beats, dtype="<u4")
                pixels = words.view(np.uint8).reshape(config.height, config.width)
                self.pending = (config, pixels.copy())
        else:
            self.mode = IDLE

    # frame processing

    def complete(self, config, pixels):
        template = self.template
        status = STATUS_DROPPED if self.dropped else 0
        has_template = (
            template is not None
            and template[0].width == config.width
            and template[0].height == config.height
            and abs(template[0].roi_x - config.roi_x) <= ORIGIN_LIMIT
            and abs(template[0].roi_y - config.roi_y) <= ORIGIN_LIMIT
        )
        if has_template:
            dox = template[0].roi_x - config.roi_x
            doy = template[0].roi_y - config.roi_y
            result = align(template[1], pixels, config, dox, doy)
            result.status |= status
            self.solving = (len(self.output), result)
            self.output += leading_packet(result.status, self.sequence, result.h)
            self.output += height_packet(result.heights)
        else:
            result = FrameResult(h=list(config.h), status=status | STATUS_NO_TEMPLATE)
            self.solving = None
            self.output += leading_packet(result.status, self.sequence, result.h)
        self.frames.append((config, result))
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.dropped = False
        self.template = (config, pixels)
