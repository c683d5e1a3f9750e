# -------------------------------------------------------------------
# scenes.py  Synthetic road and planar scenes for the rpu model
# -------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from rpu_model import FrameConfig, scale_log2

Q20 = 1 << 20


# -------------------------------------------------------------------
# Procedural texture
# -------------------------------------------------------------------

class ValueNoise:
    """Smoothly interpolated random grid, periodic over 256 cells."""

    def __init__(self, seed):
        self.grid = np.random.default_rng(seed).random((256, 256)) * 2.0 - 1.0

    def __call__(self, x, y):
        x0 = np.floor(x)
        y0 = np.floor(y)
        tx = x - x0
        ty = y - y0
        tx = tx * tx * (3.0 - 2.0 * tx)
        ty = ty * ty * (3.0 - 2.0 * ty)
        i = x0.astype(np.int64) & 255
        j = y0.astype(np.int64) & 255
        g = self.grid
        top = g[j, i] * (1 - tx) + g[j, (i + 1) & 255] * tx
        bottom = g[(j + 1) & 255, i] * (1 - tx) + g[(j + 1) & 255, (i + 1) & 255] * tx
        return top * (1 - ty) + bottom * ty


def supersample_grid(roi_x, roi_y, width, height, factor):
    offsets = (np.arange(factor) + 0.5) / factor - 0.5
    ys = roi_y + np.arange(height)[:, None] + offsets[None, :]
    xs = roi_x + np.arange(width)[:, None] + offsets[None, :]
    y = ys.reshape(height, 1, factor, 1)
    x = xs.reshape(1, width, 1, factor)
    y, x = np.broadcast_arrays(y, x)
    return x, y


def box_filter(values, height, width, factor):
    image = values.reshape(height, width, factor, factor).mean(axis=(2, 3))
    return np.clip(np.rint(image), 0, 255).astype(np.uint8)


# -------------------------------------------------------------------
# Homography helpers
# -------------------------------------------------------------------

def normalizer(roi_x, roi_y, width, height):
    s = float(1 << scale_log2(width))
    cx = roi_x + width // 2
    cy = roi_y + height // 2
    return np.array([[1 / s, 0, -cx / s], [0, 1 / s, -cy / s], [0, 0, 1.0]])


def to_normalized(g, roi_x, roi_y, width, height):
    n = normalizer(roi_x, roi_y, width, height)
    h = n @ g @ np.linalg.inv(n)
    return h / h[2, 2]


def to_image(h, roi_x, roi_y, width, height):
    n = normalizer(roi_x, roi_y, width, height)
    g = np.linalg.inv(n) @ h @ n
    return g / g[2, 2]


def quantize(h):
    values = [h[0, 0], h[0, 1], h[0, 2], h[1, 0], h[1, 1], h[1, 2], h[2, 0], h[2, 1]]
    return [int(np.clip(np.rint(value * Q20), -(1 << 23), (1 << 23) - 1)) for value in values]


def dequantize(values):
    h = np.eye(3)
    h.flat[:8] = np.array(values, dtype=float) / Q20
    return h


def corner_error(h_a, h_b, width, height):
    """Largest distance in template ROI pixels between the ROI corners mapped by two homographies."""
    s = float(1 << scale_log2(width))
    us = np.array([0, width - 1, 0, width - 1], dtype=float)
    vs = np.array([0, 0, height - 1, height - 1], dtype=float)
    points = np.stack([(us - width // 2) / s, (vs - height // 2) / s, np.ones(4)])
    mapped_a = h_a @ points
    mapped_b = h_b @ points
    mapped_a = mapped_a[:2] / mapped_a[2]
    mapped_b = mapped_b[:2] / mapped_b[2]
    return float(np.max(np.hypot(*(mapped_a - mapped_b))) * s)


# -------------------------------------------------------------------
# Road scene
# -------------------------------------------------------------------

@dataclass
class Box:
    low:  tuple
    high: tuple


@dataclass
class Pose:
    x:     float = 0.0
    z:     float = 0.0
    yaw:   float = 0.0
    pitch: float = 0.0

    def rotation(self):
        cy, sy = np.cos(self.yaw), np.sin(self.yaw)
        cp, sp = np.cos(self.pitch), np.sin(self.pitch)
        yaw = np.array([[cy, 0, -sy], [0, 1, 0], [sy, 0, cy]])
        pitch = np.array([[1, 0, 0], [0, cp, -sp], [0, sp, cp]])
        return pitch @ yaw

    def centre(self):
        return np.array([self.x, 0.0, self.z])


@dataclass
class RoadScene:
    focal:         float = 260.0
    cx:            float = 160.0
    cy:            float = 100.0
    camera_height: float = 1.3
    boxes:         list = field(default_factory=list)
    seed:          int = 1

    def __post_init__(self):
        self.fine = ValueNoise(self.seed)
        self.coarse = ValueNoise(self.seed + 1)
        self.face = ValueNoise(self.seed + 2)

    def intrinsics(self):
        return np.array([[self.focal, 0, self.cx], [0, self.focal, self.cy], [0, 0, 1.0]])

    def road(self, x, z):
        value = 112 + 55 * self.fine(x / 0.11, z / 0.45) + 30 * self.coarse(x / 0.5, z / 1.8)
        marking = (np.abs(np.abs(x) - 1.7) < 0.07) & (np.mod(z, 6.0) < 3.0)
        return np.where(marking, 225.0, value)

    def render(self, pose, roi_x, roi_y, width, height, factor=4):
        px, py = supersample_grid(roi_x, roi_y, width, height, factor)
        rays = np.stack([(px.ravel() - self.cx) / self.focal,
                         (py.ravel() - self.cy) / self.focal,
                         np.ones(px.size)], axis=1)
        rays = rays @ pose.rotation()
        origin = pose.centre()

        # road plane
        with np.errstate(divide="ignore", invalid="ignore"):
            t_road = np.where(rays[:, 1] > 0, (self.camera_height - origin[1]) / rays[:, 1], np.inf)
        values = np.full(px.size, 60.0)
        hit = np.isfinite(t_road)
        point = origin + t_road[hit, None] * rays[hit]
        values[hit] = self.road(point[:, 0], point[:, 2])
        nearest = t_road.copy()

        # boxes, entry face by slab
        for number, box in enumerate(self.boxes):
            low = np.array(box.low)
            high = np.array(box.high)
            with np.errstate(divide="ignore", invalid="ignore"):
                t1 = (low - origin) / rays
                t2 = (high - origin) / rays
            t_near = np.nan_to_num(np.minimum(t1, t2), nan=-np.inf)
            t_far = np.nan_to_num(np.maximum(t1, t2), nan=np.inf)
            entry = t_near.max(axis=1)
            axis = t_near.argmax(axis=1)
            inside = (entry <= t_far.min(axis=1)) & (entry > 0) & (entry < nearest)
            point = origin + entry[inside, None] * rays[inside]
            face_axis = axis[inside]
            first = np.where(face_axis == 0, point[:, 2], point[:, 0])
            second = np.where(face_axis == 1, point[:, 2], point[:, 1])
            shade = np.where(face_axis == 2, 0.0, np.where(face_axis == 0, -25.0, 20.0))
            values[inside] = 120 + shade + 50 * self.face(first / 0.07 + 40 * number, second / 0.07)
            nearest = np.where(inside, entry, nearest)
        return box_filter(values, height, width, factor)

    def homography(self, first, second):
        """Road-plane homography from the image of pose first to that of pose second."""
        r1 = first.rotation()
        r2 = second.rotation()
        normal = r1 @ np.array([0.0, 1.0, 0.0])
        distance = self.camera_height - first.centre()[1]
        motion = r2 @ r1.T + np.outer(r2 @ (first.centre() - second.centre()), normal) / distance
        k = self.intrinsics()
        g = k @ motion @ np.linalg.inv(k)
        return g / g[2, 2]

    def foe(self, roi_x, roi_y):
        return int(round((self.cx - roi_x) * 16)), int(round((self.cy - roi_y) * 16))


# -------------------------------------------------------------------
# Planar scene (image-plane texture under chosen homographies)
# -------------------------------------------------------------------

@dataclass
class PlanarScene:
    seed:     int = 7
    contrast: float = 1.0
    flat:     int = None
    corners:  tuple = None
    bands:    tuple = None
    grid:     tuple = None

    def __post_init__(self):
        self.fine = ValueNoise(self.seed)
        self.coarse = ValueNoise(self.seed + 1)

    def texture(self, x, y):
        if self.flat is not None:
            return np.full(x.shape, float(self.flat))
        value = 120 + self.contrast * (60 * self.fine(x / 3.5, y / 3.5) + 35 * self.coarse(x / 11.0, y / 11.0))
        if self.corners is not None:
            left, top, right, bottom, reach = self.corners
            near_x = (x < left + reach) | (x > right - reach)
            near_y = (y < top + reach) | (y > bottom - reach)
            board = np.where((np.floor((x + 0.5) / 4) + np.floor((y + 0.5) / 4)) % 2 == 0, 255.0, 0.0)
            value = np.where(near_x & near_y, board, value)
        if self.bands is not None:
            top, bottom, reach = self.bands
            near = (y < top + reach) | (y > bottom - reach)
            stripes = 127.5 + 127.5 * np.clip(3.0 * np.sin(2 * np.pi * x / 7.0), -1.0, 1.0)
            value = np.where(near, stripes, value)
        if self.grid is not None:
            # one-pixel checkerboard in the pixel grid of the frame that g maps to
            g, (left, top, right, bottom) = self.grid
            inside = (x >= left) & (x < right) & (y >= top) & (y < bottom)
            mapped = g @ np.stack([x, y, np.ones_like(x)])
            cells = np.floor(mapped[0] / mapped[2] + 0.5) + np.floor(mapped[1] / mapped[2] + 0.5)
            value = np.where(inside, np.where(cells % 2 == 0, 255.0, 0.0), value)
        return value

    def render(self, g, roi_x, roi_y, width, height, factor=4):
        """Frame whose image coordinates are those of frame 0 mapped by g."""
        px, py = supersample_grid(roi_x, roi_y, width, height, factor)
        points = np.linalg.inv(g) @ np.stack([px.ravel(), py.ravel(), np.ones(px.size)])
        values = self.texture(points[0] / points[2], points[1] / points[2])
        return box_filter(values, height, width, factor)


# -------------------------------------------------------------------
# Frame sequences
# -------------------------------------------------------------------

@dataclass
class Frame:
    config: FrameConfig
    pixels: np.ndarray
    truth:  np.ndarray = None


def make_config(roi_x, roi_y, width, height, h, foe, threshold, camera_h):
    return FrameConfig(roi_x=roi_x, roi_y=roi_y, width=width, height=height, h=quantize(h),
                       foe_x=foe[0], foe_y=foe[1], threshold=threshold, camera_h=camera_h)


def road_sequence(scene, poses, predictions, rois, threshold=12 * 256, camera_h=1300, foes=None):
    """Frames of a road scene; predictions[n] is the pose error added to the motion into frame n."""
    frames = []
    for index, (pose, roi) in enumerate(zip(poses, rois)):
        roi_x, roi_y, width, height = roi
        pixels = scene.render(pose, roi_x, roi_y, width, height)
        previous = poses[index - 1] if index else Pose(pose.x, pose.z - (poses[1].z - poses[0].z))
        template_roi = rois[index - 1] if index else roi
        truth = to_normalized(scene.homography(previous, pose), template_roi[0], template_roi[1], width, height)
        guess = predictions[index]
        predicted_pose = Pose(pose.x + guess.x, pose.z + guess.z, pose.yaw + guess.yaw, pose.pitch + guess.pitch)
        predicted = to_normalized(scene.homography(previous, predicted_pose),
                                  template_roi[0], template_roi[1], width, height)
        foe = foes[index] if foes else scene.foe(template_roi[0], template_roi[1])
        level = threshold[index] if isinstance(threshold, list) else threshold
        height_mm = camera_h[index] if isinstance(camera_h, list) else camera_h
        config = make_config(roi_x, roi_y, width, height, predicted, foe, level, height_mm)
        frames.append(Frame(config, pixels, truth))
    return frames


def planar_sequence(scene, motions, predictions, rois, threshold=12 * 256, camera_h=1300, foe=(0, 0)):
    """Frames of a planar scene; motions and predictions are normalized homographies between frames."""
    frames = []
    total = np.eye(3)
    for index, (motion, prediction) in enumerate(zip(motions, predictions)):
        roi_x, roi_y, width, height = rois[index]
        template = rois[index - 1] if index else rois[index]
        total = to_image(motion, *template) @ total
        pixels = scene.render(total, roi_x, roi_y, width, height)
        config = make_config(roi_x, roi_y, width, height, prediction, foe, threshold, camera_h)
        frames.append(Frame(config, pixels, motion))
    return frames


def scaling(factor):
    return np.diag([factor, factor, 1.0])


def translation(dx, dy, width):
    s = float(1 << scale_log2(width))
    return np.array([[1, 0, dx / s], [0, 1, dy / s], [0, 0, 1.0]])


def projective(h31, h32):
    return np.array([[1, 0, 0], [0, 1, 0], [h31, h32, 1.0]])
