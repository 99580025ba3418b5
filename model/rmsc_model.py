"""Bit-exact reference model of the Gigue-RMSC remosaic block."""

import dataclasses
from dataclasses import field

import numpy as np

GRAD_TERMS_DEFAULT = 10

PIXEL_MAX = 1023
MIN_WIDTH = 64
MAX_WIDTH = 3072
MIN_HEIGHT = 4
MAX_HEIGHT = 16382

GREEN = 0
RED = 1
BLUE = 2

# color by (row phase, column phase)
COLOR_TABLE = ((GREEN, RED), (BLUE, GREEN))

EAST_ANCHORS = [
    (0, 0), (0, -1), (-1, 0), (1, 0), (-1, -1),
    (1, -1), (-2, 0), (2, 0), (-2, -1), (2, -1),
]
SOUTH_EAST_ANCHORS = [
    (0, 0), (-1, -1), (0, -1), (-1, 0), (-1, -2),
    (-2, -1), (-2, -2), (-3, -3), (0, -2), (-2, 0),
]

WINDOW_ROWS = 9
WINDOW_COLUMNS = 10


@dataclasses.dataclass
class Config:
    pd_enable: int = 0
    width: int = 3072
    height: int = 2048
    dir_margin: int = 64
    vbias: int = 16
    conf_shift: int = 4
    restart: int = 4
    pd_row_off: int = 0
    pd_col_off: int = 0
    pd_tile: list[int] = field(default_factory=lambda: [0] * 16)
    fcs_thresh: int = 0
    fcs_bypass: int = 0

    def registers(self, final: bool = False) -> list[tuple[int, int]]:
        """(APB byte address, value) of every configuration register, in address order.

        Each value holds the fields at their bit positions, so it is also what the
        register reads back after the write. The base revision has no FCS_THRESH and
        FCS_CTRL, so they are listed only with final set.
        """
        if len(self.pd_tile) != 16:
            raise ValueError("pd_tile must hold 16 rows")
        values = [
            (0x004, self.pd_enable & 0x1),
            (0x008, self.width & 0xFFE),
            (0x00C, self.height & 0x3FFE),
            (0x010, self.dir_margin & 0xFFF),
            (0x014, (self.vbias & 0xFF) | (self.conf_shift & 0xF) << 8),
            (0x018, self.restart & 0xFFE),
            (0x01C, (self.pd_row_off & 0xF) | (self.pd_col_off & 0xF) << 8),
        ]
        for index in range(8):
            low = self.pd_tile[2 * index] & 0xFFFF
            high = self.pd_tile[2 * index + 1] & 0xFFFF
            values.append((0x020 + 4 * index, low | high << 16))
        if final:
            values.append((0x050, self.fcs_thresh & 0xFF))
            values.append((0x054, self.fcs_bypass & 0x1))
        return values

    def effective(self) -> "Config":
        """The frame copy that the core takes from these register values."""
        if len(self.pd_tile) != 16:
            raise ValueError("pd_tile must hold 16 rows")

        # The register keeps only its field bits, and the core clamps what the register
        # holds, so a width of 5000 becomes 904 and not 3072.
        width = min(max(self.width & 0xFFE, MIN_WIDTH), MAX_WIDTH)
        height = min(max(self.height & 0x3FFE, MIN_HEIGHT), MAX_HEIGHT)
        return Config(
            pd_enable=self.pd_enable & 0x1,
            width=width,
            height=height,
            dir_margin=self.dir_margin & 0xFFF,
            vbias=self.vbias & 0xFF,
            conf_shift=self.conf_shift & 0xF,
            restart=self.restart & 0xFFE,
            pd_row_off=self.pd_row_off & 0xF,
            pd_col_off=self.pd_col_off & 0xF,
            pd_tile=[row & 0xFFFF for row in self.pd_tile],
            fcs_thresh=self.fcs_thresh & 0xFF,
            fcs_bypass=self.fcs_bypass & 0x1,
        )


# Color patterns

def quad_color(r: int, c: int) -> int:
    """Raw color of pixel (r, c): 0 green, 1 red, 2 blue."""
    return COLOR_TABLE[(r % 4) // 2][(c % 4) // 2]


def bayer_color(r: int, c: int) -> int:
    """Bayer color of pixel (r, c): 0 green, 1 red, 2 blue."""
    return COLOR_TABLE[r % 2][c % 2]


# Directions

def _turn(offset, quarters):
    dr, dc = offset
    for _ in range(quarters % 4):
        dr, dc = dc, -dr
    return dr, dc


def vector(k: int) -> tuple[int, int]:
    """Difference vector v of direction k (0 east, clockwise, rows downwards)."""
    base = (0, 4) if k % 2 == 0 else (4, 4)
    return _turn(base, k // 2)


def _unit(k):
    base = (0, 1) if k % 2 == 0 else (1, 1)
    return _turn(base, k // 2)


def anchors(k: int, grad_terms: int) -> list[tuple[int, int]]:
    """First grad_terms anchors of direction k."""
    # The text under Gradients says that the first north anchor after (0, 0) is (1, 0)
    # turned three times, which is (0, 1). The east table has (0, -1) at t = 1, and
    # turned three times that gives (1, 0). We follow the table and the turn rule.
    _check_grad_terms(grad_terms)
    base = EAST_ANCHORS if k % 2 == 0 else SOUTH_EAST_ANCHORS
    return [_turn(anchor, k // 2) for anchor in base[:grad_terms]]


def sector(k: int) -> list[tuple[int, int]]:
    """Offsets of the 9x9 neighbourhood within 45 degrees of direction k, in order."""
    unit_r, unit_c = _unit(k)
    unit_square = unit_r * unit_r + unit_c * unit_c
    offsets = []
    for dr in range(-4, 5):
        for dc in range(-4, 5):
            dot = dr * unit_r + dc * unit_c
            if dot <= 0:
                continue

            # angle at most 45 degrees, exact in integers
            if 2 * dot * dot < (dr * dr + dc * dc) * unit_square:
                continue
            offsets.append((dr, dc))

    # distance, distance from the axis, positive cross product first
    def order(offset):
        dr, dc = offset
        cross = dr * unit_c - dc * unit_r
        return (dr * dr + dc * dc, abs(cross), -cross)

    return sorted(offsets, key=order)


def _check_grad_terms(grad_terms):
    if not 6 <= grad_terms <= 10:
        raise ValueError(f"GRAD_TERMS must lie between 6 and 10, got {grad_terms}")


def _first_of_color(k, r, c, color):
    for dr, dc in sector(k):
        if quad_color(r + dr, c + dc) == color:
            return dr, dc
    raise AssertionError(f"sector {k} holds no pixel of color {color}")


def _match_tables():
    # same-color and own-color offsets by (row phase, column phase, direction)
    same = np.zeros((4, 4, 8, 2), dtype=np.int64)
    own = np.zeros((4, 4, 8, 2), dtype=np.int64)
    for row_phase in range(4):
        for column_phase in range(4):
            target = bayer_color(row_phase, column_phase)
            raw = quad_color(row_phase, column_phase)
            for k in range(8):
                same[row_phase, column_phase, k] = _first_of_color(k, row_phase, column_phase, target)
                own[row_phase, column_phase, k] = _first_of_color(k, row_phase, column_phase, raw)
    return same, own


SAME_OFFSETS, OWN_OFFSETS = _match_tables()


# False-color suppression

def suppressed(r: int, c: int) -> bool:
    """Whether pixel (r, c) is a rebuilt chroma pixel, the only kind that is suppressed."""
    target = bayer_color(r, c)
    return target != GREEN and target != quad_color(r, c)


def reference_quad(r: int, c: int) -> list[tuple[int, int]]:
    """Offsets of the raw quad of color T(r, c) whose centre is nearest to the pixel."""
    target = bayer_color(r, c)

    # Quads start at even rows and columns. Distances are taken in half pixels to stay
    # in integers.
    candidates = []
    for top in range(r - r % 2 - 4, r + 5, 2):
        for left in range(c - c % 2 - 4, c + 5, 2):
            if quad_color(top, left) != target:
                continue
            distance = (2 * top + 1 - 2 * r) ** 2 + (2 * left + 1 - 2 * c) ** 2
            candidates.append((distance, top, left))
    candidates.sort()
    if len(candidates) > 1 and candidates[0][0] == candidates[1][0]:
        raise AssertionError(f"two quads of color {target} are nearest to ({r}, {c})")
    _, top, left = candidates[0]
    return [(top + dr - r, left + dc - c) for dr in range(2) for dc in range(2)]


def _suppression_tables():
    # suppressed phases, reference quads and first greens by phase and direction
    mask = np.zeros((4, 4), dtype=bool)
    quads = np.zeros((4, 4, 4, 2), dtype=np.int64)
    greens = np.zeros((4, 4, 8, 2), dtype=np.int64)
    for row_phase in range(4):
        for column_phase in range(4):
            for k in range(8):
                greens[row_phase, column_phase, k] = _first_of_color(
                    k, row_phase, column_phase, GREEN)
            if suppressed(row_phase, column_phase):
                mask[row_phase, column_phase] = True
                quads[row_phase, column_phase] = reference_quad(row_phase, column_phase)
    return mask, quads, greens


SUPPRESSED, QUAD_OFFSETS, GREEN_OFFSETS = _suppression_tables()


def suppress_false_color(value, green, quad, thresh: int):
    """Interpolated values after suppression, with the guided green and the reference
    quad's four values (last axis) of each pixel, for FCS_THRESH = thresh."""
    value = np.asarray(value, dtype=np.int64)
    green = np.asarray(green, dtype=np.int64)
    quad = np.asarray(quad, dtype=np.int64)
    average = (quad.sum(axis=-1) + 2) >> 2
    return np.where(pull_mask(value, green, quad, thresh), (value + average + 1) >> 1, value)


def pull_mask(value, green, quad, thresh: int):
    """Whether each pixel is pulled, with the inputs of suppress_false_color."""
    value = np.asarray(value, dtype=np.int64)
    green = np.asarray(green, dtype=np.int64)
    quad = np.asarray(quad, dtype=np.int64)
    spread = quad.max(axis=-1) - quad.min(axis=-1)
    return (thresh != 0) & (16 * np.abs(value - green) > thresh * spread)


# Borders

def border_row(row: int, height: int) -> int:
    """Source row of window row `row`; rows outside repeat with period four."""
    if row < 0:
        return row + 4
    if row >= height:
        return row - 4
    return row


def border_column(column: int, width: int) -> int:
    """Source column of window column `column`; columns mirror about the outer quad centres."""
    if column < 0:
        return -column + 1
    if column >= width:
        return 2 * width - 3 - column
    return column


# Phase-detect correction

def site_mask(cfg: Config, height: int, width: int) -> np.ndarray:
    """Boolean H x W mask of phase-detect sites of the frame copy `cfg`."""
    if not cfg.pd_enable:
        return np.zeros((height, width), dtype=bool)
    tile = np.array(cfg.pd_tile, dtype=np.int64)
    tile_rows = (np.arange(height) + cfg.pd_row_off) % 16
    tile_columns = (np.arange(width) + cfg.pd_col_off) % 16
    return ((tile[tile_rows][:, None] >> tile_columns[None, :]) & 1).astype(bool)


def correct_sites(raw: np.ndarray, sites: np.ndarray) -> np.ndarray:
    """Every site replaced by the weighted mean of its quad mates that are not sites."""
    height, width = raw.shape
    row_mate = np.arange(height) ^ 1
    column_mate = np.arange(width) ^ 1

    # mates h, v, d and whether each is used
    horizontal = raw[:, column_mate]
    vertical = raw[row_mate, :]
    diagonal = raw[row_mate][:, column_mate]
    use_horizontal = ~sites[:, column_mate]
    use_vertical = ~sites[row_mate, :]
    use_diagonal = ~sites[row_mate][:, column_mate]
    used = use_horizontal.astype(np.int64) + use_vertical + use_diagonal
    total = horizontal * use_horizontal + vertical * use_vertical + diagonal * use_diagonal

    # weighted mean by the number of mates
    value = np.where(used == 3, (2 * horizontal + vertical + diagonal + 2) >> 2, raw)
    value = np.where(used == 2, (total + 1) >> 1, value)
    value = np.where(used == 1, total, value)
    return np.where(sites, value, raw)


def tap_words(raw: np.ndarray, sites: np.ndarray, cfg: Config) -> list[int]:
    """Tap beats of a frame in raster order, bit 31 on the first."""
    height, width = raw.shape
    words = []
    for row in range(height):
        even_site = sites[row, 0::2]
        odd_site = sites[row, 1::2]
        pairs = np.nonzero(even_site | odd_site)[0]
        tile_row = (row + cfg.pd_row_off) % 16
        for pair in pairs.tolist():
            column = 2 * pair

            # The pair index uses the even column of the pair, also for an odd column offset.
            tile_pair = ((column + cfg.pd_col_off) % 16) // 2
            word = int(raw[row, column])
            word |= int(raw[row, column + 1]) << 10
            word |= int(even_site[pair]) << 20
            word |= int(odd_site[pair]) << 21
            word |= tile_row << 22
            word |= tile_pair << 26
            words.append(word)
    if words:
        words[0] |= 1 << 31
    return words


# Gradients

def _gradient_indices(grad_terms):
    # flat window positions of both ends of every term, by pixel, direction and term
    first = np.zeros((2, 8, grad_terms), dtype=np.int64)
    second = np.zeros((2, 8, grad_terms), dtype=np.int64)
    for pixel in range(2):
        for k in range(8):
            vector_r, vector_c = vector(k)
            for term, (anchor_r, anchor_c) in enumerate(anchors(k, grad_terms)):
                first[pixel, k, term] = (4 + anchor_r) * WINDOW_COLUMNS + 4 + pixel + anchor_c
                second[pixel, k, term] = ((4 + anchor_r + vector_r) * WINDOW_COLUMNS
                                          + 4 + pixel + anchor_c + vector_c)
    return first, second


def gradient_scores(windows: np.ndarray, grad_terms: int = GRAD_TERMS_DEFAULT) -> np.ndarray:
    """Scores of every pair window (P x 9 x 10), as P x 2 pixels x 8 directions."""
    first, second = _gradient_indices(grad_terms)
    flat = windows.reshape(windows.shape[0], WINDOW_ROWS * WINDOW_COLUMNS)
    scores = np.abs(flat[:, first] - flat[:, second]).sum(axis=3)
    return scores


# Direction choice

def direction_summary(adjusted: np.ndarray, dir_margin: int, conf_shift: int):
    """best, conf and keep from adjusted scores (..., 8)."""
    best = np.argmin(adjusted, axis=-1)
    best_score = np.take_along_axis(adjusted, best[..., None], axis=-1)[..., 0]
    second = np.sort(adjusted, axis=-1)[..., 1]
    conf = np.minimum(3, (second - best_score) >> conf_shift)
    keep = (adjusted - best_score[..., None]) <= dir_margin
    return best, conf, keep


def direction_chain(best, keep, restart) -> np.ndarray:
    """Final directions of a line of pairs (P x 2) through the consistency rule.

    best is P x 2, keep P x 2 x 8, restart P flags (pixel 0 takes its best).
    """
    best = np.asarray(best).tolist()
    keep = np.asarray(keep).tolist()
    restart = np.asarray(restart).tolist()
    final = []
    previous = 0
    for pair in range(len(best)):
        best0, best1 = best[pair]
        keep0, keep1 = keep[pair]
        if restart[pair]:
            first = best0
        else:
            first = previous if keep0[previous] else best0
        second = first if keep1[first] else best1
        final.append((first, second))
        previous = second
    return np.array(final, dtype=np.int64).reshape(len(best), 2)


def row_directions(scores, up_direction, up_conf, frame: Config, restart_flags):
    """Final directions and stored confidences (P x 2) of one output row.

    up_direction and up_conf are those of the row above, None on the frame's first row.
    """
    # row above
    if up_direction is None:
        adjusted = scores
    else:
        penalty = (np.asarray(up_conf) * frame.vbias)[..., None]
        same = np.asarray(up_direction)[..., None] == np.arange(8)
        adjusted = scores + np.where(same, 0, penalty)
    best, conf, keep = direction_summary(adjusted, frame.dir_margin, frame.conf_shift)

    # consistency chain and stored confidence
    final = direction_chain(best, keep, restart_flags)
    stored_conf = np.where(final == best, conf, 0)
    return final, stored_conf


# Frame

def _frame_array(raw, height, width):
    array = np.array(raw, dtype=np.int64)
    if array.shape != (height, width):
        raise ValueError(f"raw frame is {array.shape}, the frame copy wants {(height, width)}")
    if array.min() < 0 or array.max() > PIXEL_MAX:
        raise ValueError("raw pixels must be 10-bit values")
    return array


def replace_raw_sites(values, sites):
    """Window rows (P x 10) of a row that is not corrected yet, with its sites replaced."""
    # A site takes its horizontal mate, and where that is a site too, the pixel four
    # columns towards the window centre. That pixel is taken as it stands in the window,
    # site or not, without a replacement of its own.
    columns = np.arange(WINDOW_COLUMNS)
    mate = columns ^ 1
    inward = np.where(columns >= WINDOW_COLUMNS // 2, columns - 4, columns + 4)
    replacement = np.where(sites[:, mate], values[:, inward], values[:, mate])
    return np.where(sites, replacement, values)


def remosaic_frame(raw, cfg: Config, grad_terms: int = GRAD_TERMS_DEFAULT,
                   restarts=None, count_pulls: bool = False):
    """Bayer output and tap words of one frame, and with count_pulls the number of pixels
    that the suppression pulled as a third value.

    raw is H x W of the frame copy's size. The chain restarts at column 0, at RESTART and
    at every column in `restarts`; a restart column must be even to take effect.
    """
    _check_grad_terms(grad_terms)
    frame = cfg.effective()
    height, width = frame.height, frame.width
    raw = _frame_array(raw, height, width)
    pairs = width // 2

    # correction and tap
    sites = site_mask(frame, height, width)
    corrected = correct_sites(raw, sites)
    taps = tap_words(raw, sites, frame) if frame.pd_enable else []

    # Border copies take the site flags of their source pixels, as they take the values.
    column_sources = np.array([border_column(column, width) for column in range(-4, width + 4)])
    raw_padded = raw[:, column_sources]
    corrected_padded = corrected[:, column_sources]
    sites_padded = sites[:, column_sources]
    pair_columns = 2 * np.arange(pairs)[:, None] + np.arange(WINDOW_COLUMNS)[None, :]

    # chain restarts
    restart_columns = {0, frame.restart} | set(restarts or [])
    restart_flags = np.isin(2 * np.arange(pairs), sorted(restart_columns))

    # interpolation lookups by pixel phase
    columns = np.arange(width).reshape(pairs, 2)
    column_phase = columns % 4
    pair_index = np.arange(pairs)[:, None]
    pixel_offset = np.arange(2)[None, :]

    output = np.zeros((height, width), dtype=np.int64)
    pulls = 0
    up_direction = None
    up_conf = None
    for row in range(height):
        newest = row + 4

        # window rows; source rows n - 1 and n are not corrected yet
        window_rows = []
        for position in range(WINDOW_ROWS):
            source = border_row(row - 4 + position, height)
            if source >= newest - 1:
                values = raw_padded[source][pair_columns]
                values = replace_raw_sites(values, sites_padded[source][pair_columns])
            else:
                values = corrected_padded[source][pair_columns]
            window_rows.append(values)
        windows = np.stack(window_rows, axis=1)

        scores = gradient_scores(windows, grad_terms)
        final, up_conf = row_directions(scores, up_direction, up_conf, frame, restart_flags)
        up_direction = final

        # interpolation
        flat = windows.reshape(pairs, WINDOW_ROWS * WINDOW_COLUMNS)
        row_phase = row % 4
        same_offset = SAME_OFFSETS[row_phase, column_phase, final]
        own_offset = OWN_OFFSETS[row_phase, column_phase, final]
        same_index = ((4 + same_offset[..., 0]) * WINDOW_COLUMNS
                      + 4 + pixel_offset + same_offset[..., 1])
        own_index = ((4 + own_offset[..., 0]) * WINDOW_COLUMNS
                     + 4 + pixel_offset + own_offset[..., 1])
        same_value = flat[pair_index, same_index]
        own_value = flat[pair_index, own_index]
        centre = corrected[row].reshape(pairs, 2)

        target = np.array([bayer_color(row, column) for column in range(4)])[column_phase]
        source_color = np.array([quad_color(row, column) for column in range(4)])[column_phase]
        guided = np.clip(same_value + ((centre - own_value) >> 1), 0, PIXEL_MAX)
        estimate = np.where(target == GREEN, same_value, guided)
        value = np.where(target == source_color, centre, estimate)

        # false-color suppression
        if frame.fcs_thresh != 0 and not frame.fcs_bypass:
            green_offset = GREEN_OFFSETS[row_phase, column_phase, final]
            green_index = ((4 + green_offset[..., 0]) * WINDOW_COLUMNS
                           + 4 + pixel_offset + green_offset[..., 1])
            green = np.where(source_color == GREEN, centre, flat[pair_index, green_index])
            quad_offset = QUAD_OFFSETS[row_phase, column_phase]
            quad_index = ((4 + quad_offset[..., 0]) * WINDOW_COLUMNS
                          + 4 + pixel_offset[..., None] + quad_offset[..., 1])
            quad = flat[pair_index[..., None], quad_index]
            pulled = suppress_false_color(value, green, quad, frame.fcs_thresh)
            if count_pulls:
                mask = pull_mask(value, green, quad, frame.fcs_thresh)
                pulls += int((mask & SUPPRESSED[row_phase, column_phase]).sum())
            value = np.where(SUPPRESSED[row_phase, column_phase], pulled, value)
        output[row] = value.reshape(width)

    if count_pulls:
        return output.tolist(), taps, pulls
    return output.tolist(), taps


# Stream

def _frame_beats(output):
    beats = []
    for row, line in enumerate(output):
        pairs = len(line) // 2
        for pair in range(pairs):
            data = line[2 * pair] | line[2 * pair + 1] << 16
            beats.append((data, int(row == 0 and pair == 0), int(pair == pairs - 1)))
    return beats


def run_stream(beats, cfgs, grad_terms: int = GRAD_TERMS_DEFAULT,
               fcs_event: bool = False) -> dict:
    """Output beats, taps and events of the beats accepted on the input, with framing repairs.

    Events that come after the last frame has started and belong to no frame (a trailing
    run of beats without a frame start) are returned in "pending_events". With fcs_event
    (release 1.2) a frame in which the suppression pulled a pixel also has "fcs_pulled".
    """
    result = {
        "out": [],
        "taps": [],
        "events": [],
        "frames": 0,
        "incomplete": False,
        "pending_events": set(),
    }
    pending = set()
    frame = None
    frame_cfg = None
    events = None
    row = 0
    beat = 0

    def finish():
        output, taps, pulls = remosaic_frame(frame, frame_cfg, grad_terms, count_pulls=True)
        result["out"].extend(_frame_beats(output))
        result["taps"].extend(taps)
        events.add("frame_done")
        if fcs_event and pulls:
            events.add("fcs_pulled")

    for data, user, last in beats:
        # early frame start: the rest of the frame stays zero
        if frame is not None and user:
            events.add("sof_early")
            finish()
            frame = None

        # Missing frame start: drop until TUSER. The run of dropped beats is reported with
        # the frame that the next TUSER starts, since the status bit belongs to no frame.
        if frame is None:
            if not user:
                pending.add("sof_missing")
                continue
            if result["frames"] >= len(cfgs):
                raise ValueError("more frames start than cfgs holds")
            frame_cfg = cfgs[result["frames"]]
            effective = frame_cfg.effective()
            frame = np.zeros((effective.height, effective.width), dtype=np.int64)
            events = pending
            pending = set()
            result["events"].append(events)
            result["frames"] += 1
            row = 0
            beat = 0

        # Pixels, then the line end by TLAST or by count. A frame start with TLAST thus
        # also ends line 0 early.
        frame[row, 2 * beat] = data & 0x3FF
        frame[row, 2 * beat + 1] = (data >> 16) & 0x3FF
        line_full = beat == frame.shape[1] // 2 - 1
        if last and not line_full:
            events.add("eol_early")
        if line_full and not last:
            events.add("eol_missing")
        if last or line_full:
            row += 1
            beat = 0
        else:
            beat += 1

        if row == frame.shape[0]:
            finish()
            frame = None

    # A frame cut off by the end of the list gives no output and no taps, although the
    # block sends the taps of the rows that it has corrected so far.
    if frame is not None:
        result["incomplete"] = True
    result["pending_events"] = pending
    return result
