# =============================================================================
# test_vectors.py : committed testbench cases against the model
# =============================================================================

import pathlib
import unittest

import bodrum_model as model
import make_vectors

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
WIDTHS = {"counts.hex": 8, "maps.hex": 100, "expect.hex": 11, "templates.hex": 5,
          "config.hex": 12, "counters.hex": 8}


def read_hex(path, digits):
    lines = path.read_text().splitlines()
    if lines[0] != make_vectors.HEADER:
        raise ValueError(f"{path}: header missing")
    for line in lines[1:]:
        if len(line) != digits:
            raise ValueError(f"{path}: line {line!r} is not {digits} digits")
    return [int(line, 16) for line in lines[1:]]


class CommittedCases(unittest.TestCase):

    def test_every_case(self):
        self.assertEqual(sorted(p.name for p in CASES.iterdir() if p.is_dir()),
                         sorted(make_vectors.CASES))
        for name in make_vectors.CASES:
            with self.subTest(case=name):
                self.check_case(CASES / name)

    def check_case(self, folder):
        files = {name: read_hex(folder / name, digits) for name, digits in WIDTHS.items()}
        counts = files["counts.hex"]
        self.assertEqual(counts[:5], [len(files[name]) for name in
                                      ("maps.hex", "expect.hex", "templates.hex",
                                       "config.hex", "counters.hex")])

        cycles = []
        for line in files["maps.hex"]:
            self.assertEqual(line >> 397, 0)
            cycles.append(model.MapCycle(line >> 396 & 1, line >> 384 & 0xFFF,
                                         line & ((1 << model.HALF_BITS) - 1)))
        self.assertEqual(cycles[-1].valid, 0)
        templates = {line >> 8: line & 0xFF for line in files["templates.hex"]}
        self.assertEqual(len(templates), len(files["templates.hex"]))
        registers = {line >> 32: line & 0xFFFFFFFF for line in files["config.hex"]}

        result = model.BodrumModel(registers, templates).run(cycles)
        self.assertEqual(counts[5], len(result.bunches))
        self.assertEqual(files["expect.hex"], [w.bcid << 32 | w.word for w in result.words])
        self.assertEqual(files["counters.hex"], result.counters.values())

    def test_template_case_codes(self):
        codes = [make_vectors.template_case_code(key) for key in range(1024)]
        self.assertTrue(all(codes[key] != codes[key ^ 1 << bit]
                            for key in range(1024) for bit in range(10)))
        self.assertTrue(all(codes.count(code) == 4 for code in range(256)))
        self.assertTrue(all(codes[key] & 3 != codes[key ^ 1 << bit] & 3
                            for key in range(1024) for bit in range(10)))


if __name__ == "__main__":
    unittest.main()
