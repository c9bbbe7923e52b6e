# =============================================================================
# test_bunch.py : classification, result words, pairing and counters
# =============================================================================

import unittest

import bodrum_model as model
from bodrum_model import MapCycle


def block(phis, rows):
    return {(phi, z) for phi in phis for z in rows}


def cycles_of(pixels, bcid):
    half0, half1 = model.halves_of_pixels(pixels)
    return [MapCycle(1, bcid, half0), MapCycle(1, bcid, half1)]


IDLE = MapCycle(0)

TEMPLATES = {0x001: 0x01, 0x007: 0xFE, 0x1FF: 0x03, 0x003: 0x00}

SETTINGS = {
    model.NOISE:   0x00640014,
    model.LOOPER:  0x00000800,
    model.ZWINDOW: 0x00000902,
    model.RULE0:   0x80000202,
    model.RULE1:   0x80010000,
    model.RULE2:   0x80000003,
    model.RULE3:   0x00000000,
}

EVENT = ({(3, 4), (9, 1)}
         | {(20, 9)} | block(range(24, 27), [2])
         | block(range(50, 53), range(6, 9)))


class Settings(unittest.TestCase):

    def test_reset_values(self):
        settings = model.Settings.from_registers()
        self.assertEqual((settings.seed_limit, settings.pixel_limit), (1023, 1023))
        self.assertEqual((settings.looper_count_limit, settings.looper_size_limit), (31, 15))
        self.assertEqual((settings.z_low, settings.z_high), (0, 11))
        self.assertTrue(all(rule == model.Rule(0, 0, 0, 0) for rule in settings.rules))

    def test_reserved_bits_ignored(self):
        settings = model.Settings.from_registers({address: 0xFFFFFFFF for address in model.REGISTER_RESET})
        self.assertEqual((settings.seed_limit, settings.pixel_limit), (1023, 1023))
        self.assertEqual((settings.looper_count_limit, settings.looper_size_limit), (31, 15))
        self.assertEqual((settings.z_low, settings.z_high), (15, 15))
        self.assertEqual(settings.rules[2], model.Rule(1, 31, 7, 31))

    def test_unknown_register(self):
        with self.assertRaises(ValueError):
            model.Settings.from_registers({model.BUNCHES: 1})


class Classification(unittest.TestCase):

    def test_hand_worked_event(self):
        bunch = model.BodrumModel(SETTINGS, TEMPLATES).bunch(EVENT)
        self.assertEqual(bunch.pixel_count, 15)
        self.assertEqual(bunch.seeds, [2, 2, 0, 1])
        self.assertEqual(bunch.tracks, [1, 1, 0, 0])
        self.assertEqual(bunch.wides, [0, 1, 0, 0])
        self.assertEqual(bunch.loopers, [0, 0, 0, 1])
        self.assertEqual((bunch.noise_veto, bunch.looper_veto, bunch.rule_pass, bunch.accept),
                         (0, 1, 0b0011, 0))
        self.assertEqual(bunch.word0, 0x30E0140F)
        self.assertEqual(bunch.word1, 0x40000901)

    def test_looper_limit_raised(self):
        settings = {**SETTINGS, model.LOOPER: 0x00000801}
        bunch = model.BodrumModel(settings, TEMPLATES).bunch(EVENT)
        self.assertEqual(bunch.word0, 0x34C0140F)

    def test_size_and_width_make_loopers(self):
        templates = {0x1FF: 0x00, 0x207: 0x00, 0x254: 0x00}
        settings = {model.LOOPER: 0x00000802}
        bunch = model.BodrumModel(settings, templates).bunch(block(range(5, 8), range(0, 3)))
        self.assertEqual(bunch.loopers, [1, 0, 0, 0])
        settings = {model.LOOPER: 0x00000902}
        bunch = model.BodrumModel(settings, templates).bunch(block(range(5, 8), range(0, 3)))
        self.assertEqual(bunch.loopers, [0, 0, 0, 0])
        bunch = model.BodrumModel(settings, templates).bunch(block(range(20, 26), [4]))
        self.assertEqual(bunch.sectors[1].forwarded[0].width_code, 2)
        self.assertEqual(bunch.loopers, [0, 0, 0, 0])
        spread = {(10, 0), (9, 1), (8, 2), (11, 1), (12, 2)}
        bunch = model.BodrumModel(settings, templates).bunch(spread)
        seed = bunch.sectors[0].forwarded[0]
        self.assertEqual((seed.width_code, seed.key, seed.size), (3, 0x254, 5))
        self.assertEqual(bunch.loopers, [1, 0, 0, 0])

    def test_noise_limits_are_exclusive(self):
        pixels = {(2 * k, 0) for k in range(10)}
        templates = {0x001: 0x00}
        for limit, veto in ((9, 1), (10, 0)):
            bunch = model.BodrumModel({model.NOISE: limit << 16 | 1023}, templates).bunch(pixels)
            self.assertEqual(bunch.noise_veto, veto)
            bunch = model.BodrumModel({model.NOISE: 1023 << 16 | limit}, templates).bunch(pixels)
            self.assertEqual(bunch.noise_veto, veto)

    def test_z_window_bounds(self):
        pixels = {(1, 2), (5, 3), (9, 8), (13, 9)}
        bunch = model.BodrumModel({model.ZWINDOW: 0x0803}, {0x001: 0x05}).bunch(pixels)
        self.assertEqual(bunch.tracks, [2, 0, 0, 0])
        self.assertEqual(bunch.word0 >> 28, 0b0001)

    def test_missing_template(self):
        with self.assertRaises(model.MissingTemplate):
            model.BodrumModel({}, {0x001: 1}).bunch({(4, 4), (5, 4)})


class Compaction(unittest.TestCase):

    def test_order_and_overflow(self):
        pixels = {(20, 9), (18, 3), (30, 3), (24, 0), (26, 6), (22, 11)}
        templates = {0x001: 0x02}
        bunch = model.BodrumModel({}, templates).bunch(pixels)
        output = bunch.sectors[1]
        self.assertEqual([(d.phi, d.row) for d in output.forwarded],
                         [(24, 0), (18, 3), (30, 3), (26, 6)])
        self.assertEqual(output.overflow, 2)
        self.assertEqual(bunch.seeds, [0, 6, 0, 0])
        self.assertEqual(bunch.word1, (4 << 3 | 1 << 7) << 8)
        lanes = output.lanes()
        words = [d.word for d in output.forwarded]
        self.assertEqual(lanes[0], (0b11, words[0] | words[1] << 20, 2))
        self.assertEqual(lanes[1], (0b11, words[2] | words[3] << 20, 0))

    def test_three_seeds(self):
        output = model.SectorOutput.compact(model.ClusterFinder().seeds({(1, 1), (4, 3), (8, 4)})[0])
        self.assertEqual(output.lanes()[1][0:2], (0b01, output.forwarded[2].word))
        self.assertEqual(output.lanes()[0][2], 0)

    def test_overflow_saturates(self):
        seed = model.Descriptor(0, 1, 0, 1, 0, 1, 0)
        self.assertEqual(model.SectorOutput.compact([seed] * 200).overflow, 127)
        self.assertEqual(model.SectorOutput.compact([seed] * 131).overflow, 127)
        self.assertEqual(model.SectorOutput.compact([seed] * 130).overflow, 126)


class Pairing(unittest.TestCase):

    def run_model(self, cycles, run=None):
        return model.BodrumModel({}, {0x001: 0x01}).run(cycles, run)

    def test_plain_bunch(self):
        result = self.run_model([IDLE] + cycles_of({(7, 7)}, 0x123))
        self.assertEqual(len(result.bunches), 1)
        self.assertEqual([(w.bcid, w.edge) for w in result.words], [(0x123, 15), (0x123, 16)])
        self.assertEqual(result.words[0].word & 0x3FF, 1)
        self.assertEqual(result.counters.values(), [1, 0, 0, 0, 0])

    def test_halves_are_assembled(self):
        pixels = {(0, 0), (63, 5), (10, 6), (40, 11)}
        result = self.run_model(cycles_of(pixels, 7))
        self.assertEqual(result.bunches[0].seeds, [2, 0, 1, 1])

    def test_bcid_mismatch(self):
        cycles = [MapCycle(1, 5)] + cycles_of(set(), 6) + cycles_of(set(), 7)
        result = self.run_model(cycles)
        self.assertEqual([(b.bcid, b.framing) for b in result.bunches], [(6, 1), (7, 0)])
        self.assertEqual(result.words[0].word, 1 << 27)
        self.assertEqual(result.counters.framing, 1)

    def test_idle_drops_half(self):
        cycles = [MapCycle(1, 5), IDLE, IDLE] + cycles_of(set(), 5)
        result = self.run_model(cycles)
        self.assertEqual([(b.bcid, b.framing, b.edge) for b in result.bunches], [(5, 1, 4)])
        self.assertEqual(result.counters.framing, 1)

    def test_repeated_bcid(self):
        result = self.run_model([MapCycle(1, 9)] * 4)
        self.assertEqual([(b.bcid, b.edge) for b in result.bunches], [(9, 1), (9, 3)])
        self.assertEqual(result.counters.framing, 0)
        result = self.run_model([MapCycle(1, 9)] * 3)
        self.assertEqual(len(result.bunches), 1)
        self.assertEqual(result.counters.framing, 1)

    def test_chain_of_mismatches(self):
        cycles = [MapCycle(1, b) for b in (1, 2, 3, 3, 4)] + [IDLE]
        result = self.run_model(cycles)
        self.assertEqual([(b.bcid, b.framing) for b in result.bunches], [(3, 1)])
        self.assertEqual(result.counters.framing, 3)

    def test_run_low_ignores_maps(self):
        cycles = [MapCycle(1, 1), MapCycle(1, 1), MapCycle(1, 2), MapCycle(1, 3),
                  MapCycle(1, 3), MapCycle(1, 4)] + cycles_of(set(), 5)
        run = [0, 0, 1, 0, 1, 1, 1, 1]
        result = self.run_model(cycles, run)
        self.assertEqual([(b.bcid, b.framing) for b in result.bunches], [(5, 1)])
        self.assertEqual(result.counters.framing, 2)

    def test_run_rise_clears_framing_flag(self):
        cycles = [MapCycle(1, 1), MapCycle(1, 2), IDLE] + cycles_of(set(), 3)
        result = self.run_model(cycles, [1, 1, 0, 1, 1])
        self.assertEqual([(b.bcid, b.framing) for b in result.bunches], [(3, 0)])
        self.assertEqual(result.counters.framing, 1)

    def test_trailing_half_is_dropped(self):
        result = self.run_model(cycles_of(set(), 1) + [MapCycle(1, 2)])
        self.assertEqual(result.counters.framing, 1)
        result = self.run_model(cycles_of(set(), 1) + [MapCycle(1, 2)], [1, 1, 0])
        self.assertEqual(result.counters.framing, 0)

    def test_counters(self):
        settings = {model.RULE0: 0x80000001, model.NOISE: 0x00020003, model.LOOPER: 0x00000F00}
        templates = {0x001: 0x01, 0x007: 0x03}
        events = [{(4, 4)}, block(range(4, 7), [4]) | {(30, 4)}, {(4, 4), (30, 4), (50, 4)}, set()]
        cycles = []
        for bcid, pixels in enumerate(events):
            cycles += cycles_of(pixels, bcid)
        result = model.BodrumModel(settings, templates).run(cycles)
        self.assertEqual([b.accept for b in result.bunches], [1, 0, 0, 0])
        self.assertEqual([b.noise_veto for b in result.bunches], [0, 1, 1, 0])
        self.assertEqual([b.looper_veto for b in result.bunches], [0, 1, 0, 0])
        self.assertEqual(result.counters.values(), [4, 1, 2, 1, 0])


if __name__ == "__main__":
    unittest.main()
