# ==========================================================================
# wpe_model.py : strip passes, job context and result records
# ==========================================================================

import sys
from dataclasses import dataclass, field, replace

from wpe_fill import (BLOCK_COLUMNS, BLOCK_ROWS, STRIPS, STRIPS_PER_HALF, chroma_window,
                      current_strip, luma_window)
from wpe_fit import (CHROMA_REGION_PAIRS, LUMA_REGION_PAIRS, add_moments, fit_component,
                     moments)
from wpe_picture import CB, CR, LUMA
from wpe_search import BlockCost, first_search, ros_blocks, second_search

COMPONENTS = (LUMA, CB, CR)
REGION_PAIRS = (LUMA_REGION_PAIRS, CHROMA_REGION_PAIRS, CHROMA_REGION_PAIRS)


@dataclass(frozen=True)
class Settings:
    threshold: int = 512
    urp_limit: int = 8
    limit: int = 64
    luma_denom: int = 6
    chroma_denom: int = 6

    def denom(self, comp):
        return self.luma_denom if comp == LUMA else self.chroma_denom


# --------------------------------------------------------------------------
# Records
# --------------------------------------------------------------------------

def field_bits(value, width):
    return value & ((1 << width) - 1)


def vector_record(kind, strip, block, vector, cost):
    return ((kind << 60) | (strip << 54) | (block << 46) | (field_bits(vector[0], 7) << 39)
            | (field_bits(vector[1], 7) << 32) | (cost << 16))


def parameter_record(comp, quadrant, reference, denom, fit):
    return ((3 << 60) | (comp << 58) | (quadrant << 56) | (reference << 52) | (denom << 49)
            | (field_bits(fit.weight, 9) << 40) | (field_bits(fit.offset, 8) << 32)
            | (fit.regions << 22) | (fit.rejected << 12) | (int(fit.clamped) << 11)
            | (int(fit.all_rejected) << 10) | (int(fit.flat) << 9) | (int(fit.empty) << 8))


def job_record(tag, quadrant, reference, weighted, fit, first, strips):
    return ((4 << 60) | (tag << 58) | (quadrant << 56) | (reference << 52) | (int(weighted) << 51)
            | (int(fit) << 50) | (first << 44) | (strips << 38))


def decode_record(word):
    def signed(value, width):
        return value - (1 << width) if value >> (width - 1) else value

    kind = word >> 60
    if kind in (1, 2):
        return dict(type=kind, strip=(word >> 54) & 63, block=(word >> 46) & 255,
                    x=signed((word >> 39) & 127, 7), y=signed((word >> 32) & 127, 7),
                    cost=(word >> 16) & 0xFFFF, zero=word & 0xFFFF)
    if kind == 3:
        return dict(type=3, comp=(word >> 58) & 3, quadrant=(word >> 56) & 3,
                    reference=(word >> 52) & 15, denom=(word >> 49) & 7,
                    weight=signed((word >> 40) & 511, 9), offset=signed((word >> 32) & 255, 8),
                    regions=(word >> 22) & 1023, rejected=(word >> 12) & 1023,
                    clamped=(word >> 11) & 1, all_rejected=(word >> 10) & 1,
                    flat=(word >> 9) & 1, empty=(word >> 8) & 1, zero=word & 255)
    if kind == 4:
        return dict(type=4, tag=(word >> 58) & 3, quadrant=(word >> 56) & 3,
                    reference=(word >> 52) & 15, weighted=(word >> 51) & 1, fit=(word >> 50) & 1,
                    first=(word >> 44) & 63, strips=(word >> 38) & 63, zero=(word >> 32) & 63,
                    cycles=word & 0xFFFFFFFF)
    return dict(type=kind)


# --------------------------------------------------------------------------
# Strip passes
# --------------------------------------------------------------------------

@dataclass
class BlockResult:
    column: int
    row: int
    vector: tuple
    cost: int
    search: object = None

    @property
    def index(self):
        return 4 * self.column + self.row


@dataclass
class StripResult:
    strip: int
    blocks: list
    regions: dict = field(default_factory=dict)     # region -> sums per component

    def bottom_row(self):
        return [block.vector for block in self.blocks if block.row == BLOCK_ROWS - 1]

    def vectors(self):
        return [block.vector for block in self.blocks]


def unweighted_strip(picture, quadrant, reference, strip, above, settings, keep_trace=False):
    """First search and region moments of one strip; above is the strip above's bottom row."""
    window = luma_window(picture, quadrant, reference, strip)
    current = current_strip(picture, quadrant, strip, LUMA)
    chroma = {comp: chroma_window(picture, quadrant, reference, strip, comp) for comp in (CB, CR)}
    chroma_current = {comp: current_strip(picture, quadrant, strip, comp) for comp in (CB, CR)}

    vectors = {}
    blocks = []
    regions = {}
    for column in range(BLOCK_COLUMNS):
        for row in range(BLOCK_ROWS):
            ros = []
            for _, ros_column, ros_row, from_above in ros_blocks(column, row, above is not None):
                ros.append(above[ros_column] if from_above else vectors[(ros_column, ros_row)])
            predictor = vectors[(column - 1, row)] if column > 0 else (0, 0)
            costs = BlockCost(window, current, column, row)
            search = first_search(costs, predictor, ros, settings.threshold, settings.urp_limit)
            vectors[(column, row)] = search.vector
            blocks.append(BlockResult(column, row, search.vector, search.cost,
                                      search if keep_trace else None))

            # Matched-block moments
            x, y = search.vector
            top = 16 * row + y + 32
            left = 16 * column + x + 32
            sums = [moments(window[top:top + 16, left:left + 16],
                            current[16 * row:16 * row + 16, 16 * column:16 * column + 16])]
            chroma_left = 8 * column + (x >> 1) + 16
            for comp in (CB, CR):
                sums.append(moments(chroma[comp][top:top + 16, chroma_left:chroma_left + 8],
                                    chroma_current[comp][16 * row:16 * row + 16,
                                                         8 * column:8 * column + 8]))
            region = 15 * strip + (column >> 2)
            if region in regions:
                regions[region] = [add_moments(a, b) for a, b in zip(regions[region], sums)]
            else:
                regions[region] = sums
    return StripResult(strip, blocks, {key: tuple(value) for key, value in regions.items()})


def weighted_strip(picture, quadrant, reference, strip, first_vectors, luma_parameters, settings,
                   keep_trace=False):
    """Second search of one strip on the weighted window."""
    window = luma_window(picture, quadrant, reference, strip, weights=luma_parameters)
    current = current_strip(picture, quadrant, strip, LUMA)
    blocks = []
    for column in range(BLOCK_COLUMNS):
        for row in range(BLOCK_ROWS):
            costs = BlockCost(window, current, column, row)
            start = first_vectors[4 * column + row]
            search = second_search(costs, start, settings.threshold, settings.urp_limit)
            blocks.append(BlockResult(column, row, search.vector, search.cost,
                                      search if keep_trace else None))
    return StripResult(strip, blocks)


def run_fit(store, settings):
    """The three component fits over every measured region."""
    results = []
    for comp in COMPONENTS:
        region_list = [sums[comp] for _, sums in sorted(store.items())]
        results.append(fit_component(region_list, REGION_PAIRS[comp], settings.denom(comp),
                                     settings.limit))
    return results


# --------------------------------------------------------------------------
# Job context
# --------------------------------------------------------------------------

class Engine:
    """Core-domain job control, context, region store and fit state."""

    def __init__(self, picture="workload", warn=sys.stderr):
        self.picture = picture
        self.settings = Settings()
        self.warn = warn
        self.first_vector_memory = {}
        self.vector_store = None
        self.core_reset()

    def core_reset(self):
        self.context = None                 # (quadrant, reference, next strip)
        self.vector_store = None
        self.region_store = {}
        self.fit_valid = False
        self.luma_parameters = None
        self.next_tag = 1

    def ahb_reset(self):
        self.settings = Settings()

    def rejected(self, quadrant, reference, weighted, first, count):
        if first + count > STRIPS:
            return True
        if weighted:
            return not (self.fit_valid and self.context[:2] == (quadrant, reference))
        return False

    def run_job(self, quadrant, reference, weighted, fit, first, count, completes=True):
        """Records of one job, or [] when it is rejected."""
        if self.rejected(quadrant, reference, weighted, first, count):
            return []
        settings = self.settings
        tag = self.next_tag
        self.next_tag = tag % 3 + 1
        records = []

        if weighted:
            # A weighted strip loads its fetched first vectors over the stored
            # bottom row; a weighted job of no strips loads nothing
            if count > 0:
                self.vector_store = None
            for strip in range(first, first + count):
                key = (quadrant, reference, strip)
                if key not in self.first_vector_memory:
                    self.note(f"strip {strip}: no first vectors kept, (0, 0) used")
                starts = self.first_vector_memory.get(key, [(0, 0)] * 240)
                result = weighted_strip(self.picture, quadrant, reference, strip, starts,
                                        self.luma_parameters, settings)
                records += [vector_record(2, strip, block.index, block.vector, block.cost)
                            for block in result.blocks]
        else:
            continues = self.context == (quadrant, reference, first)
            if not continues:
                self.region_store = {}
                self.fit_valid = False
            produced = {}
            for strip in range(first, first + count):
                above = None
                if strip != first and strip % STRIPS_PER_HALF != 0:
                    above = self.vector_store[3]
                elif continues and strip % STRIPS_PER_HALF != 0:
                    above = self.strip_above(quadrant, reference, strip)
                result = unweighted_strip(self.picture, quadrant, reference, strip, above, settings)
                records += [vector_record(1, strip, block.index, block.vector, block.cost)
                            for block in result.blocks]
                self.region_store.update(result.regions)
                self.vector_store = (quadrant, reference, strip, result.bottom_row())
                produced[(quadrant, reference, strip)] = result.vectors()
            self.context = (quadrant, reference, first + count)
            if completes:
                self.first_vector_memory.update(produced)

        if fit:
            results = run_fit(self.region_store, settings)
            for comp, result in zip(COMPONENTS, results):
                records.append(parameter_record(comp, quadrant, reference, settings.denom(comp),
                                                result))
            self.fit_valid = True
            self.luma_parameters = (results[0].weight, results[0].offset, settings.luma_denom)

        records.append(job_record(tag, quadrant, reference, weighted, fit, first, count))
        return records

    def strip_above(self, quadrant, reference, strip):
        """The stored bottom row, when it is the strip directly above in the same
        quadrant and reference; otherwise None, no neighbours above."""
        if self.vector_store is None or self.vector_store[:3] != (quadrant, reference, strip - 1):
            return None
        return self.vector_store[3]

    def note(self, text):
        if self.warn is not None:
            print(f"model: {text}", file=self.warn)

    def abort_job(self, quadrant, reference, weighted, fit, first, count):
        """Records the job would give if it completed, then a core reset."""
        records = self.run_job(quadrant, reference, weighted, fit, first, count, completes=False)
        self.core_reset()
        return records

    def set_search(self, threshold, urp_limit):
        self.settings = replace(self.settings, threshold=threshold, urp_limit=urp_limit)

    def set_fit(self, limit, luma_denom, chroma_denom):
        self.settings = replace(self.settings, limit=limit, luma_denom=luma_denom,
                                chroma_denom=chroma_denom)
