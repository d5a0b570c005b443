# Reference model self-tests

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cmb_model import (  # noqa: E402
    CmbModel, Response, Unspecified, FULL_BE, HOST0, HOST1, FETCH,
    OP_READ, OP_WRITE, OP_FLUSH, STATUS_OKAY, STATUS_DENIED, STATUS_ISOLATED, STATUS_UNCORRECTABLE,
    REG_CONTROL, REG_WEIGHTS, REG_COUNT_DENIED, REG_COUNT_ISOLATED, REG_COUNT_CORRECTED,
    REG_COUNT_UNCORRECTABLE, REG_FIRST_ERROR_ADDRESS, REG_FIRST_ERROR_INFO, REG_INJECT,
    REG_CLEAR_FIRST, REG_CLEAR_LAST, REG_CLEAR_START, REG_STATUS,
    WINDOW_ENABLE, WINDOW_READ, WINDOW_WRITE, WINDOW_PRIVATE, window_register,
)

EVERY = WINDOW_ENABLE | WINDOW_READ | WINDOW_WRITE
SECRET = 0x0123456789ABCDEF_FEDCBA9876543210


def expect(response, status, data=0):
    """Fail unless the response has the given status and data."""
    if response is None:
        raise AssertionError("no response")
    if (response.status, response.data) != (status, data):
        raise AssertionError(f"status {response.status} data {response.data:032x}, "
                             f"expected status {status} data {data:032x}")


def open_window(model, host, window, base, words, target, control):
    model.apb_write(window_register(host, window, 0), base << 4)
    model.apb_write(window_register(host, window, 1), (base + words - 1) << 4)
    model.apb_write(window_register(host, window, 2), target << 4)
    model.apb_write(window_register(host, window, 3), control)


class ModelTest(unittest.TestCase):

    def setUp(self):
        self.model = CmbModel()
        # each host sees the whole buffer at 0x1000_0000, host 1 a private window at 0x2000_0000
        open_window(self.model, HOST0, 1, 0x100_0000, 4096, 0, EVERY)
        open_window(self.model, HOST1, 1, 0x100_0000, 4096, 0, EVERY)
        open_window(self.model, HOST1, 0, 0x200_0000, 16, 0x800, EVERY | WINDOW_PRIVATE)

    def test_write_then_read(self):
        self.assertIsNone(self.model.request(HOST0, OP_WRITE, 0x1000_0040, SECRET))
        expect(self.model.request(HOST1, OP_READ, 0x1000_0040, func=1), STATUS_OKAY, SECRET)
        expect(self.model.request(FETCH, OP_READ, 0x0040, func=0), STATUS_OKAY, SECRET)

    def test_partial_write_merges_bytes(self):
        self.model.request(HOST0, OP_WRITE, 0x1000_0000, SECRET)
        self.model.request(HOST0, OP_WRITE, 0x1000_0000, (1 << 128) - 1, be=0x0003)
        expect(self.model.request(HOST0, OP_READ, 0x1000_0000), STATUS_OKAY, SECRET | 0xFFFF)

    def test_denied_read_counts(self):
        expect(self.model.request(HOST0, OP_READ, 0x3000_0000), STATUS_DENIED)
        self.assertIsNone(self.model.request(HOST0, OP_WRITE, 0x3000_0010, 1))
        self.assertEqual(self.model.apb_read(REG_COUNT_DENIED), (2, 0))
        self.assertEqual(self.model.apb_read(REG_FIRST_ERROR_ADDRESS), (0x3000_0000, 0))
        self.assertEqual(self.model.apb_read(REG_FIRST_ERROR_INFO), (1 | 4 << 1, 0))

    def test_window_translation_wraps(self):
        open_window(self.model, HOST0, 0, 0x300_0000, 32, 0xFF0, EVERY)
        self.model.request(HOST0, OP_WRITE, 0x3000_0000 + 0x10 * 0x12, SECRET)
        expect(self.model.request(FETCH, OP_READ, 0x0020), STATUS_OKAY, SECRET)

    def test_isolated_partial_write_is_dropped(self):
        self.model.request(HOST1, OP_WRITE, 0x2000_0000, SECRET)
        self.model.request(HOST0, OP_WRITE, 0x1000_8000, 0xFF, be=0x0001)
        self.model.request(FETCH, OP_WRITE, 0x8000, 0xFF, be=0x0002, func=0)
        expect(self.model.request(HOST0, OP_READ, 0x1000_8000), STATUS_ISOLATED)
        expect(self.model.request(HOST1, OP_READ, 0x2000_0000), STATUS_OKAY, SECRET)
        self.assertEqual(self.model.apb_read(REG_COUNT_ISOLATED), (3, 0))

    def test_full_write_is_not_checked(self):
        self.model.request(HOST1, OP_WRITE, 0x2000_0000, SECRET)
        self.model.request(HOST0, OP_WRITE, 0x1000_8000, 5)
        expect(self.model.request(HOST0, OP_READ, 0x1000_8000), STATUS_OKAY, 5)

    def test_single_bit_error_is_corrected(self):
        self.model.apb_write(REG_INJECT, 1 << 31 | 3 << 24 | 77)
        self.model.request(HOST0, OP_WRITE, 0x1000_0030, SECRET)
        expect(self.model.request(HOST0, OP_READ, 0x1000_0030), STATUS_OKAY, SECRET)
        self.assertEqual(self.model.apb_read(REG_COUNT_CORRECTED), (1, 0))

    def test_double_bit_error_poisons_partial_write(self):
        self.model.apb_write(REG_INJECT, 1 << 31 | 3 << 24 | 1 << 16 | 5 << 8 | 6)
        self.model.request(HOST0, OP_WRITE, 0x1000_0030, SECRET)
        self.model.request(HOST0, OP_WRITE, 0x1000_0030, 0, be=0xFF00)
        expect(self.model.request(HOST0, OP_READ, 0x1000_0030), STATUS_UNCORRECTABLE)
        self.model.request(HOST0, OP_WRITE, 0x1000_0030, SECRET)
        expect(self.model.request(HOST0, OP_READ, 0x1000_0030), STATUS_OKAY, SECRET)
        self.assertEqual(self.model.apb_read(REG_COUNT_UNCORRECTABLE), (2, 0))

    def test_isolation_wins_over_bad_data_lane(self):
        self.model.apb_write(REG_INJECT, 1 << 31 | 0 << 24 | 1 << 16 | 5 << 8 | 6)
        self.model.request(HOST1, OP_WRITE, 0x2000_0000, SECRET)
        expect(self.model.request(HOST0, OP_READ, 0x1000_8000), STATUS_ISOLATED)
        expect(self.model.request(HOST1, OP_READ, 0x2000_0000), STATUS_UNCORRECTABLE)

    def test_region_clear(self):
        self.model.request(HOST0, OP_WRITE, 0x1000_0100, SECRET)
        self.model.request(HOST0, OP_WRITE, 0x1000_0110, SECRET)
        self.model.apb_write(REG_CLEAR_FIRST, 0x010 << 4)
        self.model.apb_write(REG_CLEAR_LAST, 0x010 << 4)
        self.model.apb_write(REG_CLEAR_START, 1)
        expect(self.model.request(HOST0, OP_READ, 0x1000_0100), STATUS_OKAY, 0)
        expect(self.model.request(HOST0, OP_READ, 0x1000_0110), STATUS_OKAY, SECRET)

    def test_discard_drops_responses(self):
        self.model.apb_write(REG_CONTROL, 0x7)
        self.assertIsNone(self.model.request(HOST0, OP_READ, 0x1000_0000))
        self.model.apb_write(REG_CONTROL, 0x2)
        with self.assertRaises(Unspecified):
            self.model.request(HOST0, OP_READ, 0x1000_0000)

    def test_flush_toggles_epoch(self):
        expect(self.model.request(HOST1, OP_FLUSH, 0), STATUS_OKAY)
        self.assertEqual(self.model.apb_read(REG_STATUS), (0x9, 0))

    def test_core_reset(self):
        self.model.request(HOST0, OP_WRITE, 0x1000_0000, SECRET)
        self.model.apb_write(REG_WEIGHTS, 0x123)
        self.model.core_reset()
        self.assertEqual(self.model.apb_read(REG_WEIGHTS), (0, 0))
        expect(self.model.request(FETCH, OP_READ, 0), STATUS_OKAY, 0)
        self.model.core_in_reset = True
        self.assertEqual(self.model.apb_write(REG_WEIGHTS, 1), 1)

    def test_unmapped_register(self):
        self.assertEqual(self.model.apb_read(0x014), (0, 1))
        self.assertEqual(self.model.apb_write(0x300, 1), 1)

    def test_shares(self):
        self.model.apb_write(REG_WEIGHTS, 0x624)
        shares = self.model.shares([2, 1, 1])
        self.assertAlmostEqual(shares[0], 0.2)
        self.assertAlmostEqual(shares[2], 0.6)

    def test_wrong_expectation_is_caught(self):
        # A deliberately wrong expectation must fail the comparison.
        self.model.request(HOST0, OP_WRITE, 0x1000_0000, SECRET)
        with self.assertRaises(AssertionError):
            expect(self.model.request(HOST0, OP_READ, 0x1000_0000), STATUS_OKAY, SECRET ^ 1)


if __name__ == "__main__":
    unittest.main()
