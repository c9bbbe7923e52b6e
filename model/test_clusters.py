# =============================================================================
# test_clusters.py : hand-worked cluster finding cases
# =============================================================================

import unittest

import bodrum_model as model


def block(phis, rows):
    return {(phi, z) for phi in phis for z in rows}


class HandWorkedClusters(unittest.TestCase):

    def setUp(self):
        self.finder = model.ClusterFinder()

    def only_seed(self, pixels):
        seeds = [seed for sector in self.finder.seeds(pixels) for seed in sector]
        self.assertEqual(len(seeds), 1, seeds)
        return seeds[0]

    def test_solid_block(self):
        seed = self.only_seed(block(range(5, 8), range(2, 5)))
        self.assertEqual((seed.phi, seed.row), (5, 2))
        self.assertEqual(seed.size, 9)
        self.assertEqual(seed.pattern, 0x1FF)
        self.assertEqual(seed.width_code, 2)
        self.assertEqual(seed.oversize, 0)
        self.assertEqual(seed.key, 0x1FF)
        self.assertEqual(seed.word, 0x1FF | 9 << 10 | 2 << 14 | 2 << 18)

    def test_row_of_three(self):
        seed = self.only_seed(block(range(20, 23), [7]))
        self.assertEqual((seed.sector, seed.column, seed.row), (1, 5, 7))
        self.assertEqual((seed.size, seed.pattern, seed.width_code, seed.oversize), (3, 0x7, 2, 0))

    def test_rising_diagonal(self):
        seed = self.only_seed({(5, 1), (6, 1), (7, 0)})
        self.assertEqual((seed.phi, seed.row), (7, 0))
        self.assertEqual((seed.size, seed.pattern, seed.oversize), (3, 0b11100, 0))

    def test_v_shape(self):
        seed = self.only_seed({(4, 0), (6, 0), (5, 1)})
        self.assertEqual((seed.phi, seed.row), (4, 0))
        self.assertEqual((seed.size, seed.pattern, seed.oversize), (3, 0b10101, 0))

    def test_full_map_has_no_seed(self):
        pixels = block(range(model.PHI), range(model.ROWS))
        self.assertEqual(self.finder.seeds(pixels), [[], [], [], []])
        bunch = model.BodrumModel().bunch(pixels)
        self.assertEqual(bunch.pixel_count, 768)
        self.assertEqual(bunch.word0 & 0x3FF, 768)
        self.assertEqual(bunch.seed_total, 0)

    def test_four_seeds_in_group_one(self):
        pixels = {(33, 6), (36, 8), (40, 10), (45, 11)}
        templates = {1: 0x01}
        registers = {model.ZWINDOW: 0x0B00}
        bunch = model.BodrumModel(registers, templates).bunch(pixels)
        output = bunch.sectors[2]
        self.assertEqual([(d.phi, d.row) for d in output.forwarded],
                         [(33, 6), (36, 8), (40, 10), (45, 11)])
        self.assertEqual(output.overflow, 0)
        self.assertEqual(bunch.tracks, [0, 0, 4, 0])
        self.assertEqual(bunch.word1, 4 << 16)

    def test_long_run_is_oversize(self):
        seeds = [seed for sector in self.finder.seeds(block(range(2, 12), [3])) for seed in sector]
        self.assertEqual(len(seeds), 1)
        self.assertEqual((seeds[0].phi, seeds[0].size, seeds[0].width_code), (2, 3, 2))
        self.assertEqual((seeds[0].pattern, seeds[0].oversize), (0x7, 1))

    def test_tall_column_is_oversize(self):
        seed = self.only_seed(block([9], range(0, 4)))
        self.assertEqual((seed.row, seed.size, seed.pattern, seed.oversize), (0, 3, 0b1001001, 1))

    def test_halo_pixel_flags_both_sides(self):
        sectors = self.finder.seeds({(15, 4), (16, 4)})
        self.assertEqual(len(sectors[0]), 1)
        self.assertEqual(len(sectors[1]), 0)
        self.assertEqual(sectors[0][0].oversize, 1)
        sectors = self.finder.seeds({(15, 5), (16, 4)})
        self.assertEqual([len(s) for s in sectors], [0, 1, 0, 0])
        self.assertEqual((sectors[1][0].column, sectors[1][0].oversize), (1, 1))

    def test_phi_wrap(self):
        sectors = self.finder.seeds({(63, 2), (0, 2)})
        self.assertEqual([len(s) for s in sectors], [0, 0, 0, 1])
        seed = sectors[3][0]
        self.assertEqual((seed.column, seed.oversize, seed.pattern), (16, 1, 0b11))

    def test_neighbour_beyond_window(self):
        seeds = [s for sector in self.finder.seeds(block(range(5, 8), [3]) | {(9, 4)}) for s in sector]
        self.assertEqual([(s.phi, s.row, s.size, s.oversize) for s in seeds],
                         [(5, 3, 3, 0), (9, 4, 1, 0)])
        seed = self.only_seed(block(range(5, 8), [3]) | {(8, 4)})
        self.assertEqual((seed.phi, seed.size, seed.oversize), (5, 3, 1))

    def test_two_seeds_in_one_row(self):
        seeds = [s for sector in self.finder.seeds({(3, 5), (5, 5)}) for s in sector]
        self.assertEqual([(s.phi, s.size, s.pattern, s.oversize) for s in seeds],
                         [(3, 1, 1, 0), (5, 1, 1, 0)])


class Footprints(unittest.TestCase):

    def test_illegal_footprint(self):
        with self.assertRaises(ValueError):
            model.ClusterFinder(3, 4)

    def test_narrow_footprint(self):
        finder = model.ClusterFinder(2, 4)
        seeds = [s for sector in finder.seeds(block(range(5, 7), range(1, 5))) for s in sector]
        self.assertEqual(len(seeds), 1)
        self.assertEqual((seeds[0].size, seeds[0].pattern, seeds[0].oversize), (8, 0xFF, 0))
        seeds = [s for sector in finder.seeds(block(range(5, 8), [1])) for s in sector]
        self.assertEqual((seeds[0].size, seeds[0].pattern, seeds[0].width_code, seeds[0].oversize),
                         (2, 0b11, 1, 1))


if __name__ == "__main__":
    unittest.main()
