# =============================================================================
# test_shapes.py : every footprint shape at every phi and row
# =============================================================================

import concurrent.futures
import unittest

import bodrum_model as model
import shapes

WORKERS        = 2
EXCEEDING_PHIS = (0, 6, 14, 15, 31, 47, 62, 63)


def placements_of(finder, fitting, phis, row_step, share, workers):
    catalogue = shapes.connected_shapes if fitting else shapes.exceeding_shapes
    problems = []
    placements = 0
    for shape in catalogue(finder.width, finder.depth)[share::workers]:
        rows = shapes.span(shape)[1]
        for phi in phis:
            for row in range(0, model.ROWS - rows + 1, row_step):
                problems += shapes.check_placement(finder, shape, phi, row)
                placements += 1
    return placements, problems


def enumerate_shapes(finder, fitting, phis, row_step, workers=WORKERS):
    arguments = [(finder, fitting, phis, row_step, share, workers) for share in range(workers)]
    with concurrent.futures.ProcessPoolExecutor(workers) as pool:
        shares = list(pool.map(placements_of, *zip(*arguments)))
    return sum(p for p, _ in shares), [problem for _, found in shares for problem in found]


# -----------------------------------------------------------------------------
# Deliberately wrong finders
# -----------------------------------------------------------------------------

class OneColumnFinder(model.ClusterFinder):

    def window(self, column, row):
        return column - 1, column + 1, row, row + self.depth - 1


class NoAdjacencyFinder(model.ClusterFinder):

    def oversize(self, image, region):
        xs = [x for x, _ in region]
        return int(max(xs) - min(xs) >= self.width or 0 in xs or model.IMAGE_COLUMNS - 1 in xs)


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

class Enumeration(unittest.TestCase):

    def check(self, width, depth, placements_expected):
        finder = model.ClusterFinder(width, depth)
        placements, problems = enumerate_shapes(finder, True, range(model.PHI), 1)
        self.assertEqual(placements, placements_expected)
        self.assertEqual(problems[:10], [])
        placements, problems = enumerate_shapes(finder, False, EXCEEDING_PHIS, 4)
        self.assertGreater(placements, 0)
        self.assertEqual(problems[:10], [])

    def test_footprint_3x3(self):
        self.check(3, 3, 191296)

    def test_footprint_2x3(self):
        self.check(2, 3, 23808)

    def test_footprint_2x4(self):
        self.check(2, 4, 69888)

    def test_catalogue_sizes(self):
        self.assertEqual(len(shapes.connected_shapes(3, 3)), 295)
        self.assertEqual(len(shapes.connected_shapes(2, 3)), 36)
        self.assertEqual(len(shapes.connected_shapes(2, 4)), 116)
        self.assertTrue(all(shapes.connected(s) for s in shapes.exceeding_shapes(3, 3)))
        self.assertFalse(shapes.connected({(0, 0), (2, 0)}))

    def test_border_shapes_give_one_or_two_seeds(self):
        finder = model.ClusterFinder()
        counts = {1: 0, 2: 0}
        for shape in shapes.connected_shapes(3, 3):
            for phi in (13, 14, 15, 29, 30, 31, 45, 46, 47, 61, 62, 63):
                pixels = shapes.place(shape, phi, 4)
                if len({p // model.SECTOR_COLUMNS for p, _ in pixels}) > 1:
                    seeds = [s for sector in finder.seeds(pixels) for s in sector]
                    counts[len(seeds)] += 1
        self.assertGreater(counts[1], 0)
        self.assertGreater(counts[2], 0)


class WrongFinders(unittest.TestCase):

    def test_one_column_view(self):
        finder = OneColumnFinder()
        self.assertTrue(shapes.check_placement(finder, ((0, 1), (1, 1), (2, 0)), 5, 1))
        self.assertTrue(shapes.check_placement(finder, ((0, 0), (1, 1), (2, 0)), 4, 0))
        _, problems = placements_of(finder, True, (5,), 12, 0, 1)
        self.assertTrue(problems)

    def test_missing_adjacency(self):
        finder = NoAdjacencyFinder()
        self.assertTrue(shapes.check_placement(finder, ((0, 0), (0, 1), (0, 2), (0, 3)), 9, 0))
        _, problems = placements_of(finder, False, (5,), 12, 0, 1)
        self.assertTrue(problems)


if __name__ == "__main__":
    unittest.main()
