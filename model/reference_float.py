# -------------------------------------------------------------------
# reference_float.py  Floating-point Gauss-Newton homography alignment
# -------------------------------------------------------------------

import numpy as np

from rpu_model import scale_log2


def align_float(template, current, h_start, dox, doy, threshold, iterations=8, load=0.0):
    """Homography after each iteration; threshold in grey levels, 0 for no robust weight."""
    height, width = template.shape
    s = float(1 << scale_log2(width))
    v, u = np.mgrid[0:height, 0:width]
    x = ((u - width // 2) / s).ravel()
    y = ((v - height // 2) / s).ravel()
    tpl = template.astype(float).ravel()
    cur = current.astype(float)
    h = np.array(h_start, dtype=float)
    history = []
    for _ in range(iterations):
        nx = h[0, 0] * x + h[0, 1] * y + h[0, 2]
        ny = h[1, 0] * x + h[1, 1] * y + h[1, 2]
        d = h[2, 0] * x + h[2, 1] * y + 1.0
        in_range = (d >= 0.5) & (d < 2.0)
        d = np.where(in_range, d, 1.0)
        xw = nx / d
        yw = ny / d
        column = width // 2 + dox + s * xw
        row = height // 2 + doy + s * yw
        x0 = np.floor(column)
        y0 = np.floor(row)
        valid = in_range & (x0 >= 0) & (x0 <= width - 2) & (y0 >= 0) & (y0 <= height - 2)
        fx = column - x0
        fy = row - y0
        xi = np.where(valid, x0, 0).astype(np.int64)
        yi = np.where(valid, y0, 0).astype(np.int64)
        p00 = cur[yi, xi]
        p10 = cur[yi, xi + 1]
        p01 = cur[yi + 1, xi]
        p11 = cur[yi + 1, xi + 1]
        iw = (p00 * (1 - fx) + p10 * fx) * (1 - fy) + (p01 * (1 - fx) + p11 * fx) * fy
        gx = (p10 - p00) * (1 - fy) + (p11 - p01) * fy
        gy = (p01 - p00) * (1 - fx) + (p11 - p10) * fx
        r = iw - tpl

        projected = gx * xw + gy * yw
        jacobian = s * np.stack([gx * x, gx * y, gx, gy * x, gy * y, gy,
                                 -projected * x, -projected * y], axis=1) / d[:, None]
        weight = np.where(valid, 1.0, 0.0)
        if threshold > 0:
            magnitude = np.abs(r)
            weight = weight * np.select([magnitude <= threshold, magnitude <= 2 * threshold,
                                         magnitude <= 4 * threshold], [1.0, 0.5, 0.25], 0.0)
        a = jacobian.T @ (weight[:, None] * jacobian)
        a += load * np.diag(np.diag(a))
        b = jacobian.T @ (weight * r)
        delta = -np.linalg.lstsq(a, b, rcond=1e-12)[0]
        h = h + np.append(delta, 0.0).reshape(3, 3)
        history.append(h.copy())
    return history
