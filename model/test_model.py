# ==========================================================================
# test_model.py : hand-worked cases for the reference model
# ==========================================================================

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

from cycles import BUDGET, StripSimulation, Timing, pass_traces, workload_figures   # noqa: E402
from wpe_fill import (clamp_request, current_strip, fill_beat, luma_window,          # noqa: E402
                      weight_lane)
from wpe_fit import (FitResult, fit_component, moments, region_slot, region_sums,   # noqa: E402
                     region_word, rnd, scaled_residual)
from wpe_model import (BlockResult, Engine, decode_record, job_record,               # noqa: E402
                       parameter_record, unweighted_strip, vector_record)
from wpe_picture import LUMA, hash5, reference_samples, tri                          # noqa: E402
from wpe_search import (BlockCost, arm_lengths, arp_candidates, first_search,        # noqa: E402
                        ros_blocks, second_search)


def region(pairs):
    x, y = zip(*pairs)
    return moments(x, y)


# --------------------------------------------------------------------------
# Fit
# --------------------------------------------------------------------------

class FitTests(unittest.TestCase):
    def test_rounding_half_away_from_zero(self):
        self.assertEqual(rnd(3, 2), 2)
        self.assertEqual(rnd(-3, 2), -2)
        self.assertEqual(rnd(5, 4), 1)
        self.assertEqual(rnd(-5, 4), -1)
        self.assertEqual(rnd(7, 4), 2)
        self.assertEqual(rnd(0, 9), 0)
        with self.assertRaises(ValueError):
            rnd(1, 0)

    def test_exact_line(self):
        # y = 2x + 1 over two regions of two pairs
        regions = [region([(0, 1), (2, 5)]), region([(4, 9), (6, 13)])]
        self.assertEqual(regions[0], (2, 6, 4, 26, 10))
        result = fit_component(regions, 2, 0, 64)
        self.assertEqual((result.weight, result.offset), (2, 1))
        result = fit_component(regions, 2, 6, 64)
        self.assertEqual((result.weight, result.offset, result.regions, result.rejected),
                         (128, 1, 2, 0))
        self.assertFalse(result.clamped or result.flat or result.empty or result.all_rejected)

    def test_clamps_at_denominator_0(self):
        # Weight range -127..128 and offset range -128..127
        steep = [region([(0, 0), (1, 200)]), region([(2, 400), (3, 600)])]
        result = fit_component(steep, 2, 0, 1 << 15)
        self.assertEqual(result.weight, 128)
        self.assertTrue(result.clamped)
        falling = [region([(0, 0), (1, -200)]), region([(2, -400), (3, -600)])]
        self.assertEqual(fit_component(falling, 2, 0, 1 << 15).weight, -127)
        raised = [region([(0, 200), (1, 201)]), region([(2, 202), (3, 203)])]
        result = fit_component(raised, 2, 0, 64)
        self.assertEqual((result.weight, result.offset, result.clamped), (1, 127, True))

    def test_clamps_at_denominator_7(self):
        # Weight range 0..255, unity 128 allowed
        unity = [region([(0, 0), (1, 1)]), region([(2, 2), (3, 3)])]
        result = fit_component(unity, 2, 7, 64)
        self.assertEqual((result.weight, result.offset, result.clamped), (128, 0, False))
        record = decode_record(parameter_record(0, 1, 2, 7, result))
        self.assertEqual((record["weight"], record["denom"]), (128, 7))
        triple = [region([(0, 0), (1, 3)]), region([(2, 6), (3, 9)])]
        result = fit_component(triple, 2, 7, 64)
        self.assertEqual((result.weight, result.clamped), (255, True))
        falling = [region([(0, 9), (1, 6)]), region([(2, 3), (3, 0)])]
        result = fit_component(falling, 2, 7, 64)
        self.assertEqual((result.weight, result.clamped), (0, True))

    def test_offset_uses_clamped_weight(self):
        # w = 384 clamps to 255, so o = rnd((18 << 7) - 255 * 6, 4 << 7) = rnd(774, 512) = 2
        triple = [region([(0, 0), (1, 3)]), region([(2, 6), (3, 9)])]
        self.assertEqual(fit_component(triple, 2, 7, 64).offset, 2)

    def test_empty(self):
        result = fit_component([], 4096, 5, 64)
        self.assertEqual((result.weight, result.offset, result.regions, result.rejected),
                         (32, 0, 0, 0))
        self.assertTrue(result.empty)
        self.assertFalse(result.flat or result.clamped or result.all_rejected)

    def test_flat(self):
        # Every x equal: o = rnd(Sy - Sx, N) = rnd(16 - 10, 2)
        result = fit_component([region([(5, 7), (5, 9)])], 2, 6, 64)
        self.assertEqual((result.weight, result.offset, result.flat), (64, 3, True))
        self.assertFalse(result.empty)

    def test_every_region_rejected(self):
        # LIMIT 0 rejects any region with a residual, the first fit is kept
        regions = [region([(0, 0), (1, 3)]), region([(2, 3), (3, 7)])]
        first = fit_component(regions, 2, 0, 1 << 15)
        result = fit_component(regions, 2, 0, 0)
        self.assertTrue(result.all_rejected)
        self.assertEqual((result.weight, result.offset), (first.weight, first.offset))
        self.assertEqual((result.regions, result.rejected), (2, 2))

    def test_outlier_rejected_and_refit(self):
        line = [region([(x, 2 * x + 1), (x + 1, 2 * x + 3)]) for x in range(0, 40, 4)]
        outlier = region([(10, 90), (11, 0)])
        result = fit_component(line + [outlier], 2, 0, 4)
        self.assertEqual((result.weight, result.offset, result.regions, result.rejected),
                         (2, 1, 10, 1))
        self.assertFalse(result.all_rejected)

    def test_flat_after_rejection(self):
        # The two sloped regions cancel, so w1 = 0 and o1 = 7 fit only the flat region
        regions = [region([(5, 7), (5, 7)]), region([(4, 27), (6, -13)]),
                   region([(4, -13), (6, 27)])]
        result = fit_component(regions, 2, 0, 1)
        self.assertEqual((result.regions, result.rejected, result.flat), (1, 2, True))
        self.assertEqual((result.weight, result.offset), (1, 2))

    def test_scaled_residual(self):
        pairs = [(3, 10), (7, 1), (200, 150), (0, 255)]
        sums = region(pairs)
        for denom, weight, offset in ((0, 1, 0), (6, 57, -9), (7, 255, 127)):
            direct = sum(((y << denom) - weight * x - (offset << denom)) ** 2 for x, y in pairs)
            self.assertEqual(scaled_residual(sums, len(pairs), denom, weight, offset), direct)

    def test_wrong_expectation_fails(self):
        regions = [region([(0, 1), (2, 5)]), region([(4, 9), (6, 13)])]
        with self.assertRaises(AssertionError):
            self.assertEqual(fit_component(regions, 2, 6, 64).weight, 127)


# --------------------------------------------------------------------------
# Region words and records
# --------------------------------------------------------------------------

class WordTests(unittest.TestCase):
    def test_region_word(self):
        full = (4096 * 255, 4096 * 255, 4096 * 255 * 255, 4096 * 255 * 255, 4096 * 255 * 255)
        word = region_word(full)
        self.assertEqual(word >> 124, 1)
        self.assertEqual(region_sums(word), (full, True))
        self.assertEqual(region_word((1, 2, 3, 4, 5), measured=False),
                         1 | 2 << 20 | 3 << 40 | 4 << 68 | 5 << 96)
        with self.assertRaises(ValueError):
            region_word((1 << 20, 0, 0, 0, 0))

    def test_region_slot(self):
        self.assertEqual(region_slot(0, 0), (0, 0, 0))
        self.assertEqual(region_slot(17, 59), (269, 1, 13))
        self.assertEqual(region_slot(33, 59), (509, 1, 253))

    def test_parameter_record(self):
        fit = FitResult(-5, -128, 510, 3, True, False, True, False)
        self.assertEqual(parameter_record(2, 3, 9, 5, fit), 0x3B9BFB807F803A00)
        empty = FitResult(64, 0, 0, 0, False, False, False, True)
        self.assertEqual(parameter_record(1, 0, 0, 6, empty), 0x340C400000000100)

    def test_records(self):
        word = vector_record(1, 33, 239, (-32, 32), 65280)
        self.assertEqual(decode_record(word),
                         dict(type=1, strip=33, block=239, x=-32, y=32, cost=65280, zero=0))
        word = job_record(3, 2, 15, True, False, 17, 17)
        self.assertEqual(word & 0xFFFFFFFF, 0)
        record = decode_record(word)
        fields = ("tag", "quadrant", "reference", "weighted", "fit", "first", "strips")
        self.assertEqual([record[name] for name in fields], [3, 2, 15, 1, 0, 17, 17])


# --------------------------------------------------------------------------
# Pictures, fill and lanes
# --------------------------------------------------------------------------

class PictureTests(unittest.TestCase):
    def test_modulo_of_negative_arguments(self):
        # (-3 * 2654435761) mod 2^32 = 626627309, and 626627309 >> 27 = 4
        self.assertEqual(int(hash5(-3, 0, 0)), 4)
        self.assertEqual(int(tri(-1)), 0)
        self.assertEqual(int(tri(-129)), 127)
        self.assertEqual(int(tri(383)), 127)
        self.assertEqual(int(tri(384)), 127)

    def test_reference_shift_and_quadrant(self):
        shifted = reference_samples("workload", 1, 2, LUMA, [100], [5])
        self.assertEqual(shifted[0, 0], reference_samples("workload", 1, 0, LUMA, [108], [5])[0, 0])
        # Quadrant 3 is at picture column 1920 and row 1080
        from wpe_picture import base_y
        self.assertEqual(reference_samples("workload", 3, 0, LUMA, [0], [0])[0, 0],
                         int(base_y(np.int64(1920), np.int64(1080))))

    def test_edge_replication(self):
        left = fill_beat("workload", "reference", 0, 0, LUMA, 10, -1)
        edge = reference_samples("workload", 0, 0, LUMA, [0], [10])[0, 0]
        self.assertTrue(np.all(left == edge))
        right = fill_beat("workload", "reference", 0, 0, LUMA, 10, 120)
        edge = reference_samples("workload", 0, 0, LUMA, [1919], [10])[0, 0]
        self.assertTrue(np.all(right == edge))
        self.assertEqual(clamp_request(LUMA, -5, 3), (0, 3, None))
        self.assertEqual(clamp_request(LUMA, 1087, 121), (1079, 119, 15))
        self.assertEqual(clamp_request(2, 1085, 60), (1079, 59, 15))

    def test_window_matches_beats(self):
        window = luma_window("workload", 0, 0, 17)
        for row, group in ((-32, -2), (0, 0), (95, 61)):
            beat = fill_beat("workload", "reference", 0, 0, LUMA, row, 60 + group) >> 2
            column = 16 * group + 32
            self.assertTrue(np.array_equal(window[row + 32, column:column + 16], beat))
        bottom = current_strip("workload", 0, 16, LUMA)
        self.assertTrue(np.array_equal(bottom[56:], np.repeat(bottom[55:56], 8, axis=0)))

    def test_weight_lane(self):
        self.assertEqual(list(weight_lane([0, 100, 255], 1, 0, 0)), [0, 100, 255])
        self.assertEqual(list(weight_lane([100, 101], 56, 0, 6)), [88, 88])
        self.assertEqual(list(weight_lane([3], 3, 0, 1)), [5])
        self.assertEqual(list(weight_lane([255, 10], 255, 127, 7)), [255, 147])
        self.assertEqual(list(weight_lane([200], -40, -128, 5)), [0])


# --------------------------------------------------------------------------
# Search
# --------------------------------------------------------------------------

def synthetic(shift):
    # A paraboloid around block (20, 1), so the cost is convex in the vector
    rows, columns = np.mgrid[0:128, 0:1024]
    window = ((columns - 360) ** 2 + 2 * (rows - 56) ** 2).astype(np.int32)
    current = window[32 + shift[1]:96 + shift[1], 32 + shift[0]:992 + shift[0]].copy()
    return window, current


class SearchTests(unittest.TestCase):
    def test_arp_order_and_skips(self):
        self.assertEqual(arp_candidates((1, 2), 3, 0), [(1, 2), (4, 2), (-2, 2), (0, 0)])
        self.assertEqual(arp_candidates((0, 0), 2, 2),
                         [(0, 0), (0, -2), (2, 0), (0, 2), (-2, 0)])
        self.assertEqual(arp_candidates((31, -32), 2, 1),
                         [(31, -32), (31, -31), (29, -32), (0, 0)])

    def test_arm_lengths(self):
        self.assertEqual(arm_lengths([]), (2, 2))
        self.assertEqual(arm_lengths([(4, 1)]), (0, 0))
        self.assertEqual(arm_lengths([(4, 1), (-3, 2), (0, -6)]), (4, 4))

    def test_ros_table(self):
        def names(column, row, used):
            return [(name, c, r) for name, c, r, _ in ros_blocks(column, row, used)]
        self.assertEqual(names(5, 0, True), [("left", 4, 0), ("above", 5, 3),
                                             ("above-left", 4, 3), ("above-right", 6, 3)])
        self.assertEqual(names(5, 0, False), [("left", 4, 0)])
        self.assertEqual(names(0, 0, True), [("above", 0, 3), ("above-right", 1, 3)])
        self.assertEqual(names(59, 0, True), [("left", 58, 0), ("above", 59, 3),
                                              ("above-left", 58, 3)])
        self.assertEqual(names(5, 1, False), [("left", 4, 1), ("above", 5, 0),
                                              ("above-left", 4, 0), ("below-left", 4, 2)])
        self.assertEqual(names(5, 2, True), [("left", 4, 2), ("above", 5, 1),
                                             ("above-left", 4, 1), ("below-left", 4, 3)])
        self.assertEqual(names(0, 2, True), [("above", 0, 1)])
        self.assertEqual(names(5, 3, True), [("left", 4, 3), ("above", 5, 2),
                                             ("above-left", 4, 2)])

    def test_known_vector(self):
        window, current = synthetic((5, -3))
        costs = BlockCost(window, current, 20, 1)
        self.assertEqual(costs.cost((5, -3)), 0)
        result = first_search(costs, (0, 0), [], 0, 15)
        self.assertEqual((result.vector, result.cost), ((5, -3), 0))
        result = second_search(costs, (3, -1), 0, 15)
        self.assertEqual((result.vector, result.cost), ((5, -3), 0))

    def test_partials_order(self):
        window, current = synthetic((0, 0))
        current = current.copy()
        current[16 + 4:16 + 8, 16 * 3 + 8:16 * 3 + 16] += 1     # row quad 1, right half
        partials = BlockCost(window, current, 3, 1).partials((0, 0))
        self.assertEqual(partials, (0, 0, 0, 32, 0, 0, 0, 0))

    def test_threshold_and_limit(self):
        window, current = synthetic((5, -3))
        costs = BlockCost(window, current, 20, 1)
        result = first_search(costs, (0, 0), [], 65535, 8)
        self.assertEqual(result.vector, (0, 0))
        self.assertEqual(result.steps[0].evaluated, 1)
        self.assertTrue(result.terminated)
        result = first_search(costs, (0, 0), [], 0, 1)
        self.assertEqual(len(result.steps), 2)
        result = first_search(costs, (0, 0), [], 0, 0)
        self.assertEqual(len(result.steps), 1)

    def test_first_evaluated_wins_ties(self):
        window = np.full((128, 1024), 77, dtype=np.int32)
        current = np.full((64, 960), 80, dtype=np.int32)
        result = first_search(BlockCost(window, current, 7, 2), (4, -1), [(4, -1), (0, 3)], 0, 8)
        self.assertEqual((result.vector, result.cost), ((4, -1), 768))

    def test_result_is_a_unit_rood_minimum(self):
        window = luma_window("workload", 0, 0, 1)
        current = current_strip("workload", 0, 1, LUMA)
        for column, row in ((3, 0), (30, 2), (59, 3)):
            costs = BlockCost(window, current, column, row)
            result = first_search(costs, (-3, 2), [(-3, 2), (0, 1), (4, -2)], 0, 15)
            x, y = result.vector
            neighbours = ((x, y - 1), (x, y + 1), (x + 1, y), (x - 1, y))
            self.assertTrue(all(costs.cost(n) >= result.cost for n in neighbours))


# --------------------------------------------------------------------------
# Context
# --------------------------------------------------------------------------

class ContextTests(unittest.TestCase):
    def test_weighted_needs_a_fit(self):
        engine = Engine(warn=None)
        self.assertEqual(engine.run_job(0, 0, True, False, 0, 1), [])
        records = engine.run_job(0, 0, False, True, 0, 0)
        self.assertEqual([decode_record(r)["empty"] for r in records[:3]], [1, 1, 1])
        self.assertEqual(len(engine.run_job(0, 0, True, False, 33, 1)), 241)
        self.assertEqual(engine.run_job(1, 0, True, False, 0, 1), [])
        self.assertEqual(engine.run_job(0, 0, True, False, 30, 5), [])
        engine.core_reset()
        self.assertEqual(engine.run_job(0, 0, True, False, 0, 1), [])

    def test_tags_and_counts(self):
        engine = Engine(warn=None)
        records = [engine.run_job(0, 0, False, False, 0, 0)[-1] for _ in range(4)]
        tags = [decode_record(record)["tag"] for record in records]
        self.assertEqual(tags, [1, 2, 3, 1])

    def test_store_and_strip_above(self):
        engine = Engine(warn=None)
        settings = engine.settings
        engine.run_job(0, 0, False, False, 16, 1)
        continued = engine.run_job(0, 0, False, True, 17, 1)
        # Strip 17 is the top of the right half and never uses strip 16
        alone = unweighted_strip("workload", 0, 0, 17, None, settings)
        self.assertEqual([decode_record(r)["x"] for r in continued[:240]],
                         [b.vector[0] for b in alone.blocks])
        self.assertEqual(decode_record(continued[240])["regions"], 30)

        engine = Engine(warn=None)
        engine.run_job(0, 0, False, False, 3, 1)
        above = unweighted_strip("workload", 0, 0, 3, None, settings).bottom_row()
        continued = engine.run_job(0, 0, False, True, 4, 1)
        expected = unweighted_strip("workload", 0, 0, 4, above, settings)
        self.assertEqual([decode_record(r)["cost"] for r in continued[:240]],
                         [b.cost for b in expected.blocks])
        self.assertEqual(decode_record(continued[240])["regions"], 30)
        fresh = engine.run_job(0, 1, False, True, 4, 1)
        self.assertEqual(decode_record(fresh[240])["regions"], 15)

    def test_strip_above_of_another_target(self):
        settings = Engine(warn=None).settings
        alone = unweighted_strip("workload", 2, 3, 7, None, settings)
        # A job of no strips starts the context of another quadrant and
        # reference: the stored row of strip 6 is not its strip above
        engine = Engine(warn=None)
        engine.run_job(1, 0, False, False, 6, 1)
        engine.run_job(2, 3, False, False, 7, 0)
        continued = engine.run_job(2, 3, False, False, 7, 1)
        self.assertEqual([decode_record(r)["cost"] for r in continued[:240]],
                         [b.cost for b in alone.blocks])
        # A weighted job of no strips leaves the stored row in use
        engine = Engine(warn=None)
        engine.run_job(2, 3, False, True, 6, 1)
        above = unweighted_strip("workload", 2, 3, 6, None, settings).bottom_row()
        self.assertTrue(engine.run_job(2, 3, True, False, 6, 0))
        continued = engine.run_job(2, 3, False, False, 7, 1)
        expected = unweighted_strip("workload", 2, 3, 7, above, settings)
        self.assertEqual([decode_record(r)["cost"] for r in continued[:240]],
                         [b.cost for b in expected.blocks])

    def test_abort_clears_context(self):
        engine = Engine(warn=None)
        engine.run_job(0, 0, False, True, 0, 0)
        aborted = engine.abort_job(0, 0, False, False, 0, 1)
        self.assertEqual(len(aborted), 241)
        self.assertEqual(engine.run_job(0, 0, True, False, 0, 1), [])

    def test_ahb_reset_restores_defaults(self):
        engine = Engine(warn=None)
        engine.set_search(7, 2)
        engine.set_fit(1, 2, 3)
        engine.ahb_reset()
        self.assertEqual((engine.settings.threshold, engine.settings.urp_limit,
                          engine.settings.limit, engine.settings.luma_denom,
                          engine.settings.chroma_denom), (512, 8, 64, 6, 6))


# --------------------------------------------------------------------------
# Expected streams and cycle model
# --------------------------------------------------------------------------

class ToolTests(unittest.TestCase):
    def test_check_fails_on_a_changed_stream(self):
        with tempfile.TemporaryDirectory() as folder:
            cases = Path(folder)
            (cases / "tiny.scn").write_text("job 0 0 0 1 0 0\njob 0 0 1 0 33 1  # weighted\n")
            command = [sys.executable, str(HERE / "expected.py"), "--cases", folder]
            self.assertEqual(subprocess.run(command, capture_output=True).returncode, 0)
            text = (cases / "tiny.exp").read_text().splitlines()
            self.assertTrue(text[0].startswith("// Generated by model/expected.py"))
            lines = text[1:]
            self.assertEqual(lines[0], "f000000000000004")
            self.assertEqual(lines[5], "f0000000000000f1")
            check = command + ["--check"]
            self.assertEqual(subprocess.run(check, capture_output=True).returncode, 0)
            (cases / "tiny.exp").write_text("\n".join(lines[:-1] + ["4800008000000001"]) + "\n")
            self.assertEqual(subprocess.run(check, capture_output=True).returncode, 1)
            (cases / "tiny.scn").write_text("job 0 0 0 1 0\n")
            self.assertEqual(subprocess.run(command, capture_output=True).returncode, 1)

    def test_fill_bound_strip(self):
        blocks = [BlockResult(c, r, (0, 0), 0) for c in range(60) for r in range(4)]
        program = [[([(None, False)], None)] for _ in blocks]
        unweighted = StripSimulation(blocks, program, False, Timing()).run()
        weighted = StripSimulation(blocks, program, True, Timing()).run()
        self.assertGreaterEqual(unweighted.phases["fill"], 27904 + 12)
        self.assertLess(unweighted.phases["fill"], 27904 + 40)
        self.assertGreaterEqual(weighted.phases["fill"], 12047 + 12)
        self.assertLess(weighted.phases["fill"], 12047 + 40)

    def test_workload_budget(self):
        figures = workload_figures(Timing(), pass_traces("workload", 0, 0))
        self.assertLessEqual(figures["total"][0], BUDGET)


if __name__ == "__main__":
    unittest.main()
