#!/usr/bin/env python3
# Makiling-CMB testbench case generator

import argparse
import copy
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cmb_model import (  # noqa: E402
    FULL_BE, DATA_MASK, HOST0, HOST1, FETCH, OP_READ, OP_WRITE, OP_FLUSH, OP_RESERVED,
    REG_STATUS, REG_CONTROL, REG_WEIGHTS, REG_OUTSTANDING0, REG_OUTSTANDING1,
    REG_COUNT_CORRECTED, REG_COUNT_UNCORRECTABLE, REG_COUNT_ISOLATED, REG_COUNT_DENIED,
    REG_FIRST_ERROR_ADDRESS, REG_FIRST_ERROR_INFO, REG_INJECT, REG_CLEAR_FIRST, REG_CLEAR_LAST,
    REG_CLEAR_START, WINDOW_ENABLE, WINDOW_READ, WINDOW_WRITE, WINDOW_PRIVATE, WINDOWS,
    Response, STATUS_OKAY, window_register,
)
from case_file import (  # noqa: E402
    Case, host_address, fetch_address, offset_of, pattern, PRIVATE_REGION, CORE_RELEASE_SETTLE,
    READY_HIGH, READY_LOW, READY_ALTERNATE, READY_RANDOM,
    REPORT_PORT_RATE, REPORT_EACH_RATE, REPORT_LATENCY, REPORT_INFO,
    CMD_APB_READ, CMD_APB_WRITE, CMD_APB_RESET_ASSERT, FLAG_BLOCKING,
)

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
EVERY = WINDOW_ENABLE | WINDOW_READ | WINDOW_WRITE
PORTS = (HOST0, HOST1, FETCH)


def address(port, offset):
    if port == FETCH:
        return fetch_address(offset)
    return host_address(port, offset)


def fill(case, offsets, salt, port=FETCH, func=0):
    for offset in offsets:
        case.write(port, address(port, offset), pattern(offset, salt), func=func)


def status_read(case, mask, value):
    """Read STATUS against a value that the timeless model cannot give."""
    case.emit(f"apb read 000 -> {value:08x}/{mask:08x} pslverr 0", command=CMD_APB_READ,
              arg0=REG_STATUS, flags=FLAG_BLOCKING, data=value & mask, alt_data=mask)


def read_either_value(case, register, other):
    """Read a register that may hold the model's value or another one."""
    value, error = case.model.apb_read(register)
    case.emit(f"apb read {register:03x} -> {value:08x} or {other:08x} pslverr {error}",
              command=CMD_APB_READ, op=1, arg0=register, status=error, flags=FLAG_BLOCKING,
              wdata=other, data=value, alt_data=0xFFFFFFFF)


# sustained workload
def case_workload(case):
    case.watchdog(40000)
    case.standard_windows()

    case.say("fill the streamed regions from the fetch port")
    fill(case, range(0x000, 0x108), salt=1)
    case.sync()

    case.say("uncontended read latency, every port and bank")
    for port in PORTS:
        for bank in range(8):
            case.sync(idle=2)
            case.read(port, address(port, offset_of(bank, 2)), at=1, latency=True)
    case.sync()
    case.report(REPORT_LATENCY, threshold=12)

    case.say("one requester, interleaved addresses")
    case.sync()
    for index in range(64):
        case.read(HOST0, address(HOST0, index), at=1 if index == 0 else 0, measure=True)
    case.sync()
    case.report(REPORT_EACH_RATE, threshold=100, text="host0 alone, interleaved")

    # Each port advances one bank per cycle from its own starting bank (0, 3
    # and 6), so at no cycle do two ports address the same bank.
    case.say("three requesters, interleaved, banks apart")
    case.sync()
    for index in range(128):
        first = 1 if index == 0 else 0
        case.read(HOST0, address(HOST0, index), at=first, measure=True)
        case.write(HOST1, address(HOST1, 0x403 + index), pattern(0x403 + index, 2), at=first,
                   measure=True)
        case.read(FETCH, address(FETCH, 0x086 + index), at=first, measure=True)
    case.sync()
    case.report(REPORT_PORT_RATE, threshold=100, text="three ports interleaved")

    # Each port alone streams reads to one bank and must keep full rate,
    # which takes five response entries per port in the bank (DR-13). Every
    # bank keeps its own credits for each port, so every pair is measured.
    case.say("DR-13 one requester, one bank, every pair")
    for bank in range(8):
        for port in PORTS:
            case.sync()
            for index in range(32):
                case.read(port, address(port, offset_of(bank, index)), at=1 if index == 0 else 0,
                          measure=True)
            case.sync()
            case.report(REPORT_EACH_RATE, threshold=100, text=f"port {port} alone on bank {bank}")

    case.say("three requesters, each on a bank of its own")
    case.sync()
    for index in range(64):
        for port in PORTS:
            case.read(port, address(port, offset_of(3 * port, 8 + index)), at=1 if index == 0 else 0,
                      measure=True)
    case.sync()
    case.report(REPORT_EACH_RATE, threshold=100, text="three ports, own banks")

    case.say("three requesters on one bank")
    case.sync()
    for index in range(64):
        for port in PORTS:
            case.read(port, address(port, offset_of(5, 8 * port + index % 8)),
                      at=1 if index == 0 else 0, measure=True)
    case.sync()
    case.report(REPORT_INFO, text="three ports on bank 5")

    case.say("host0 latency against two streams, same bank")
    contended_latency(case, same_bank=True)
    case.say("host0 latency against two streams, other banks")
    contended_latency(case, same_bank=False)

    case.say("read back the streamed writes after a flush")
    tag = case.flush(HOST1)
    case.wait_response(HOST1, tag, 400)
    for index in range(0, 128, 5):
        case.read(HOST0, address(HOST0, 0x403 + index))
    case.sync()


def contended_latency(case, same_bank):
    case.sync()
    for index in range(40):
        for port in (HOST1, FETCH):
            bank = 1 if same_bank else 4 + port
            case.read(port, address(port, offset_of(bank, 16 + index)), at=1 if index == 0 else 0)
    for index in range(4):
        case.read(HOST0, address(HOST0, offset_of(1, 60 + index)), at=8 + 24 * index, latency=True)
    case.sync()
    case.report(REPORT_INFO, text="host0 among streams")


# weighted round robin on one bank
def case_fairness(case):
    case.watchdog(40000)
    case.standard_windows()
    bank = 2
    fill(case, [offset_of(bank, word) for word in range(0, 128)], salt=3)
    case.sync()

    settings = [
        ("equal weights, reads", 0x000, (False, False, False)),
        ("weights 1 2 4, reads", 0x421, (False, False, False)),
        ("weights 4 2 6, host0 partial writes", 0x624, (True, False, False)),
        ("weights 0 0 2, zero acts as one", 0x200, (False, False, False)),
        ("weights 2 4 2, host1 partial writes", 0x242, (False, True, False)),
    ]
    start, length = 40, 600
    for title, weights, partial in settings:
        case.say(title)
        case.apb_write(REG_WEIGHTS, weights)
        case.apb_read(REG_WEIGHTS)
        costs = [2 if flag else 1 for flag in partial]
        shares = case.model.shares(costs)
        case.sync()
        case.count_window(start, length)
        for port in PORTS:
            count = int(shares[port] * (start + length)) + 48
            for index in range(count):
                offset = offset_of(bank, 128 + (64 * port + index) % 384)
                first = 1 if index == 0 else 0
                if partial[port]:
                    case.write(port, address(port, offset), pattern(offset, index), be=0x0F0F,
                               at=first)
                else:
                    case.read(port, address(port, offset_of(bank, index % 128)), at=first)
        case.sync()
        case.report_shares(shares, tolerance_permille=30)

    case.say("read back the partial writes")
    case.apb_write(REG_WEIGHTS, 0)
    for index in range(0, 384, 7):
        case.read(HOST0, address(HOST0, offset_of(bank, 128 + index)))
    case.sync()

    # Each bank decodes the weights and charges partial writes in its own
    # arbiter, so every bank gets a short measurement with all three ports
    # writing partial words.
    case.say("every bank, partial writes from all ports")
    case.apb_write(REG_WEIGHTS, 0x642)
    shares = case.model.shares([2, 2, 2])
    start, length = 30, 300
    for bank in range(8):
        case.sync()
        case.count_window(start, length)
        for port in PORTS:
            count = int(shares[port] * (start + length)) + 16
            for index in range(count):
                offset = offset_of(bank, 448 + 21 * port + index % 21)
                case.write(port, address(port, offset), pattern(offset, 900 + index),
                           be=0x0101 << (2 * port + index % 2), at=1 if index == 0 else 0)
        case.sync()
        case.report_shares(shares, tolerance_permille=50)
        for port in PORTS:
            case.read(HOST1, address(HOST1, offset_of(bank, 448 + 21 * port)))
    case.sync()


# same-word hazards
def requester(port):
    return port if port != FETCH else 0


def race_pair(case, first_port, second_port, offset, first_be, second_be, gap, salt):
    """Two writes to one word, gap cycles apart, from different ports.

    Returns the model after the opposite order; the case continues with its own."""
    first_data = pattern(offset, salt)
    second_data = pattern(offset, salt + 1)
    backward = case.fork()
    backward.request(second_port, OP_WRITE, address(second_port, offset), second_data, second_be,
                     requester(second_port))
    backward.request(first_port, OP_WRITE, address(first_port, offset), first_data, first_be,
                     requester(first_port))
    case.write(first_port, address(first_port, offset), first_data, be=first_be, at=1)
    case.write(second_port, address(second_port, offset), second_data, be=second_be, at=1 + gap)
    return backward


def read_either(case, backward, port, offset):
    other = backward.request(port, OP_READ, address(port, offset), func=requester(port))
    return case.read(port, address(port, offset), alternative=other)


def flush_both(case, backward=None):
    tags = [case.flush(HOST0), case.flush(HOST1)]
    if backward is not None:
        backward.request(HOST0, OP_FLUSH, 0)
        backward.request(HOST1, OP_FLUSH, 0)
    case.wait_response(HOST0, tags[0], 600)
    case.wait_response(HOST1, tags[1], 600)


def case_hazards(case):
    case.watchdog(40000)
    case.standard_windows()
    base = 0x300
    fill(case, range(base, base + 0x100), salt=5)
    case.sync()

    # A partial write P and then a full write F to one word from one port,
    # one to three cycles apart, then a flush and reads by both hosts. F must
    # win: a lost F is the failure of DR-01.
    case.say("DR-01 partial then full, one port")
    for gap in (1, 2, 3):
        for port in PORTS:
            offset = base + 8 * gap + port
            case.sync()
            case.write(port, address(port, offset), pattern(offset, 10), be=0x00F0, at=1)
            case.write(port, address(port, offset), pattern(offset, 11), at=1 + gap)
            flush_both(case)
            if port == FETCH:
                case.sync()
            case.read(HOST0, address(HOST0, offset))
            case.read(HOST1, address(HOST1, offset))
            case.read(FETCH, address(FETCH, offset))

    # The same pair from two ports. Their order is free, so the read returns
    # either F alone or F with P's bytes merged over it, never the old word
    # with P's bytes.
    case.say("DR-01 partial then full, two ports")
    pairs = [(HOST0, HOST1), (HOST1, HOST0), (FETCH, HOST0), (HOST1, FETCH)]
    for gap in (1, 2, 3):
        for first_port, second_port in pairs:
            offset = base + 0x20 + 8 * gap + 2 * pairs.index((first_port, second_port))
            case.sync()
            backward = race_pair(case, first_port, second_port, offset, 0x0FF0, FULL_BE, gap, 20)
            flush_both(case, backward)
            if FETCH in (first_port, second_port):
                case.sync()
            for port in (HOST0, HOST1):
                read_either(case, backward, port, offset)

    # Two partial writes to one word from one port, and a read right behind.
    case.say("partial writes back to back, then a read")
    for gap in (1, 2, 3):
        for port in PORTS:
            offset = base + 0x50 + 8 * gap + port
            case.sync()
            case.write(port, address(port, offset), pattern(offset, 30), be=0x000F, at=1)
            case.write(port, address(port, offset), pattern(offset, 31), be=0x0F00, at=1 + gap)
            case.read(port, address(port, offset), at=1 + 2 * gap)

    # A read right behind a partial write must see the merged word.
    case.say("partial write then read, one port")
    for gap in (1, 2, 3, 4):
        for port in PORTS:
            offset = base + 0x70 + 8 * gap + port
            case.sync()
            case.write(port, address(port, offset), pattern(offset, 40), be=0xF00F, at=1)
            case.read(port, address(port, offset), at=1 + gap)

    case.say("partial write then read, two ports")
    for gap in (1, 2, 3):
        offset = base + 0x98 + gap
        case.sync()
        before = case.fork()
        case.write(HOST0, address(HOST0, offset), pattern(offset, 50), be=0x3C3C, at=1)
        old = before.request(HOST1, OP_READ, address(HOST1, offset), func=HOST1)
        case.read(HOST1, address(HOST1, offset), at=1 + gap, alternative=old)

    # A full write behind a dropped partial write into the other function's
    # private word is not checked and must land in full (DR-12).
    case.say("DR-12 full write after isolated partial write")
    private_offset = PRIVATE_REGION[HOST1][0] + 0x10
    for gap in (1, 2, 3):
        offset = private_offset + gap
        case.sync()
        case.write(HOST1, address(HOST1, offset), pattern(offset, 60))
        case.sync()
        case.write(HOST0, address(HOST0, offset), pattern(offset, 61), be=0x0001, at=1)
        case.write(HOST0, address(HOST0, offset), pattern(offset, 62), at=1 + gap)
        case.sync()
        case.read(HOST0, address(HOST0, offset))
        case.read(HOST1, address(HOST1, offset))
        case.read(FETCH, address(FETCH, offset), func=1)
    case.sync()
    case.apb_read(REG_COUNT_ISOLATED)

    # A full write behind a partial write to a poisoned word repairs it (DR-12).
    case.say("DR-12 full write after partial to poisoned word")
    for gap in (1, 2, 3):
        bank = gap + 4
        offset = offset_of(bank, 400 + gap)
        case.sync()
        case.apb_write(REG_INJECT, 1 << 31 | bank << 24 | 1 << 16 | 44 << 8 | 3)
        case.write(HOST0, address(HOST0, offset), pattern(offset, 70))
        case.sync()
        case.write(HOST0, address(HOST0, offset), pattern(offset, 71), be=0x0010, at=1)
        case.write(HOST0, address(HOST0, offset), pattern(offset, 72), at=1 + gap)
        case.sync()
        case.read(HOST0, address(HOST0, offset))
        case.read(HOST1, address(HOST1, offset))
    case.sync()
    case.apb_read(REG_COUNT_UNCORRECTABLE)
    case.apb_read(REG_COUNT_CORRECTED)


# flushes
def case_flush(case):
    case.watchdog(40000)
    case.standard_windows()

    case.say("flush then a read by the other host")
    for host in (HOST0, HOST1):
        other = 1 - host
        for bank in range(8):
            offset = offset_of(bank, 20 + host)
            case.write(host, address(host, offset), pattern(offset, 80 + host))
        tag = case.flush(host)
        case.wait_response(host, tag, 300)
        for bank in range(8):
            offset = offset_of(bank, 20 + host)
            case.read(other, address(other, offset))
        case.read(FETCH, address(FETCH, offset_of(3, 20 + host)))
        case.sync()
        case.apb_read(REG_STATUS, mask=0x3F)

    case.say("both hosts flush at once")
    case.sync()
    for index in range(24):
        for host in (HOST0, HOST1):
            offset = 0x100 + 2 * index + host
            case.write(host, address(host, offset), pattern(offset, 90), at=1 if index == 0 else 0)
    tags = [case.flush(HOST0), case.flush(HOST1)]
    case.wait_response(HOST0, tags[0], 400)
    case.wait_response(HOST1, tags[1], 400)
    for index in range(24):
        for host in (HOST0, HOST1):
            offset = 0x100 + 2 * index + host
            case.read(1 - host, address(1 - host, offset))
    case.sync()
    case.apb_read(REG_STATUS, mask=0x3F)

    case.say("a second flush waits for the first")
    for index in range(8):
        offset = 0x140 + index
        case.write(HOST0, address(HOST0, offset), pattern(offset, 95))
    first = case.flush(HOST0)
    second = case.flush(HOST0)
    case.write(HOST0, address(HOST0, 0x150), pattern(0x150, 95))
    third = case.flush(HOST0)
    case.wait_response(HOST0, third, 600)
    case.read(HOST1, address(HOST1, 0x150))
    case.sync()
    del first, second

    # Host 1 floods shared writes over every bank with a high weight while
    # host 0 writes and flushes. Host 0's flush must complete while the flood
    # is still running, and its writes must then be visible to host 1.
    # The flood goes to one bank, so host 1 always has writes of the open
    # epoch counted there.
    for weights, title in ((0x000, "host1 floods a bank, equal weights"),
                           (0x0F1, "host1 floods a bank, weight 15 to 1")):
        case.say(title)
        case.apb_write(REG_WEIGHTS, weights)
        case.sync()
        for index in range(800):
            offset = offset_of(2, 64 + index % 256)
            case.write(HOST1, address(HOST1, offset), pattern(offset, 100 + index // 256),
                       at=1 if index == 0 else 0)
        for index in range(16):
            offset = 0x600 + index
            case.write(HOST0, address(HOST0, offset), pattern(offset, 110), at=60 if index == 0 else 0)
        tag = case.flush(HOST0)
        case.wait_response(HOST0, tag, 300)
        case.expect_queued(HOST1, 200, at_least=True)
        for index in range(16):
            offset = 0x600 + index
            case.read(FETCH, address(FETCH, offset))
        case.sync()

    case.say("flush by both hosts while the other floods")
    case.apb_write(REG_WEIGHTS, 0)
    case.sync()
    for index in range(400):
        for host in (HOST0, HOST1):
            offset = 0x800 + 2 * (index % 256) + host
            case.write(host, address(host, offset), pattern(offset, 120 + index // 256),
                       at=1 if index == 0 else 0)
            if index % 100 == 50:
                tag = case.flush(host)
    case.sync()
    for index in range(0, 512, 9):
        case.read(FETCH, address(FETCH, 0x800 + index))
    case.sync()

    # Every bank reports a zero count for each host and epoch. One bank is
    # kept busy so that the flushing host's writes wait there, and the other
    # host reads them as soon as the flush is answered. Two rounds per host
    # close both epochs.
    case.say("a flush waits for every bank, host and epoch")
    for bank in range(8):
        for host in (HOST0, HOST1):
            other = 1 - host
            case.apb_write(REG_WEIGHTS, 0xFFF & ~(0xF << (4 * host)) | 1 << (4 * host))
            for round_index in range(2):
                case.sync()
                for index in range(48):
                    case.read(FETCH, address(FETCH, offset_of(bank, index)), at=1 if index == 0 else 0)
                words = [offset_of(bank, 300 + 4 * host + index) for index in range(4)]
                for index, offset in enumerate(words):
                    case.write(host, address(host, offset), pattern(offset, 140 + round_index),
                               at=6 if index == 0 else 0)
                tag = case.flush(host)
                case.wait_response(host, tag, 400)
                for offset in words:
                    case.read(other, address(other, offset))
    case.apb_write(REG_WEIGHTS, 0)
    case.sync()
    case.apb_read(REG_STATUS, mask=0x3F)

    # Each host stops taking responses with eleven reads of one bank queued
    # and a shared write behind them, so its flush stays pending until
    # rsp_ready rises again, and STATUS is read in that time.
    case.say("STATUS flush pending bits during and after")
    case.sync()
    tags = []
    for host in (HOST0, HOST1):
        case.rsp_ready(host, READY_LOW)
        bank = 3 + host
        for index in range(11):
            case.read(host, address(host, offset_of(bank, index)), at=1 if index == 0 else 0)
        offset = offset_of(bank, 100)
        case.write(host, address(host, offset), pattern(offset, 150 + host))
        tags.append(case.flush(host))
    case.wait(200)
    status_read(case, 0x3F, case.model.status() | 0x30)
    case.wait(100)
    status_read(case, 0x3F, case.model.status() | 0x30)
    for host in (HOST0, HOST1):
        case.rsp_ready(host, READY_HIGH)
    case.wait_response(HOST0, tags[0], 600)
    case.wait_response(HOST1, tags[1], 600)
    case.apb_read(REG_STATUS, mask=0x3F)
    for host in (HOST0, HOST1):
        offset = offset_of(3 + host, 100)
        case.read(1 - host, address(1 - host, offset))
    case.sync()

    case.say("a flush after private writes")
    first, last = PRIVATE_REGION[HOST1]
    for index in range(8):
        case.write(HOST1, address(HOST1, first + index), pattern(first + index, 130))
    tag = case.flush(HOST1)
    case.wait_response(HOST1, tag, 300)
    case.sync()
    case.apb_read(REG_STATUS, mask=0x3F)


# error correction and injection
def inject(case, bank, first, second=None):
    value = 1 << 31 | bank << 24 | first
    if second is not None:
        value |= 1 << 16 | second << 8
    case.apb_write(REG_INJECT, value)


def case_ecc(case):
    case.watchdog(40000)
    case.standard_windows()
    case.apb_read(REG_INJECT)
    inject(case, 0, 5, 9)
    case.apb_read(REG_INJECT)

    # The arm above is used by the first full write to bank 0.
    case.write(FETCH, fetch_address(offset_of(0, 500)), pattern(1, 1))
    case.sync()
    case.read(FETCH, fetch_address(offset_of(0, 500)))
    case.sync()
    case.apb_write(REG_FIRST_ERROR_INFO, 1)
    case.apb_write(REG_COUNT_UNCORRECTABLE, 0)

    case.say("single-bit errors are corrected and counted")
    singles = [(0, 0), (1, 63), (2, 64), (3, 127), (4, 128), (5, 135), (6, 136), (7, 143)]
    for bank, bit in singles:
        offset = offset_of(bank, 100)
        case.sync()
        inject(case, bank, bit)
        case.write(HOST0, address(HOST0, offset), pattern(offset, 200))
        case.sync()
        case.read(HOST0, address(HOST0, offset))
        case.sync()
        case.read(HOST1, address(HOST1, offset))
        case.sync()
    case.apb_read(REG_COUNT_CORRECTED)
    case.apb_read(REG_COUNT_UNCORRECTABLE)
    case.apb_read(REG_FIRST_ERROR_INFO)
    case.apb_read(REG_FIRST_ERROR_ADDRESS)

    case.say("double-bit errors are uncorrectable")
    doubles = [(0, 1, 62), (1, 70, 100), (2, 128, 3), (3, 136, 65), (4, 129, 135), (5, 140, 143)]
    for bank, first, second in doubles:
        offset = offset_of(bank, 110)
        case.sync()
        case.apb_write(REG_FIRST_ERROR_INFO, 1)
        inject(case, bank, first, second)
        case.write(FETCH, fetch_address(offset), pattern(offset, 210), func=1)
        case.sync()
        case.read(HOST1, address(HOST1, offset))
        case.sync()
        case.read(FETCH, fetch_address(offset))
        case.sync()
        case.apb_read(REG_FIRST_ERROR_INFO)
        case.apb_read(REG_FIRST_ERROR_ADDRESS)
    case.apb_read(REG_COUNT_UNCORRECTABLE)

    case.say("repair by a full write")
    for bank, first, second in doubles:
        offset = offset_of(bank, 110)
        case.write(HOST0, address(HOST0, offset), pattern(offset, 211))
    case.sync()
    for bank, first, second in doubles:
        case.read(HOST1, address(HOST1, offset_of(bank, 110)))
    case.sync()
    case.apb_read(REG_COUNT_UNCORRECTABLE)

    case.say("single-bit error on a read-modify-write")
    for bank, bit in singles:
        offset = offset_of(bank, 120)
        case.sync()
        inject(case, bank, bit)
        case.write(HOST1, address(HOST1, offset), pattern(offset, 220))
        case.sync()
        case.write(HOST1, address(HOST1, offset), pattern(offset, 221), be=0x8001)
        case.read(HOST1, address(HOST1, offset))
        case.sync()
        case.read(HOST0, address(HOST0, offset))
    case.sync()
    case.apb_read(REG_COUNT_CORRECTED)

    case.say("double-bit error on a read-modify-write")
    for bank, first, second in doubles:
        offset = offset_of(bank, 130)
        case.sync()
        inject(case, bank, first, second)
        case.write(HOST0, address(HOST0, offset), pattern(offset, 230))
        case.sync()
        case.apb_write(REG_FIRST_ERROR_INFO, 1)
        case.write(HOST0, address(HOST0, offset), pattern(offset, 231), be=0x0100)
        case.sync()
        case.apb_read(REG_FIRST_ERROR_INFO)
        case.read(HOST0, address(HOST0, offset))
        case.write(HOST0, address(HOST0, offset), pattern(offset, 232), be=0xFEFF)
        case.sync()
        case.read(HOST1, address(HOST1, offset))
        case.write(HOST0, address(HOST0, offset), pattern(offset, 233))
        case.sync()
        case.read(HOST1, address(HOST1, offset))
    case.sync()
    case.apb_read(REG_COUNT_UNCORRECTABLE)
    case.apb_read(REG_COUNT_CORRECTED)

    case.say("one flipped bit in each lane, counted once")
    case.apb_write(REG_COUNT_CORRECTED, 0)
    for bank, first, second in ((0, 7, 77), (1, 130, 140), (2, 63, 143)):
        offset = offset_of(bank, 140)
        case.sync()
        inject(case, bank, first, second)
        case.write(HOST1, address(HOST1, offset), pattern(offset, 250))
        case.sync()
        case.read(HOST1, address(HOST1, offset))
        case.sync()
        case.write(HOST1, address(HOST1, offset), pattern(offset, 251), be=0x0F00)
        case.read(HOST1, address(HOST1, offset))
    case.sync()
    case.apb_read(REG_COUNT_CORRECTED)

    case.say("a bad lane and a corrected lane")
    for bank, bits in ((3, (1, 2)), (4, (70, 71))):
        offset = offset_of(bank, 150)
        case.sync()
        inject(case, bank, *bits)
        case.write(HOST0, address(HOST0, offset), pattern(offset, 260))
        case.sync()
        case.read(HOST0, address(HOST0, offset))
    case.sync()
    case.apb_read(REG_COUNT_UNCORRECTABLE)
    case.apb_read(REG_COUNT_CORRECTED)

    # The arm is taken by the full write converted behind a partial write.
    case.say("injection into a converted full write")
    for gap in (1, 2):
        bank = 5 + gap
        offset = offset_of(bank, 160)
        case.sync()
        inject(case, bank, 90)
        case.write(HOST0, address(HOST0, offset), pattern(offset, 270), be=0x0003, at=1)
        case.write(HOST0, address(HOST0, offset), pattern(offset, 271), at=1 + gap)
        case.sync()
        case.read(HOST0, address(HOST0, offset))
    case.sync()
    case.apb_read(REG_COUNT_CORRECTED)

    case.say("arming banks one after another")
    inject(case, 1, 11)
    inject(case, 2, 12, 13)
    inject(case, 1, 14, 15)
    case.write(FETCH, fetch_address(offset_of(2, 170)), pattern(1, 280))
    case.write(FETCH, fetch_address(offset_of(1, 170)), pattern(2, 280))
    case.sync()
    case.read(FETCH, fetch_address(offset_of(1, 170)))
    case.read(FETCH, fetch_address(offset_of(2, 170)))
    case.sync()
    case.apb_read(REG_COUNT_UNCORRECTABLE)

    # Each bank has its own decoders, so every bank gets each check bit and
    # eight data bits across both lanes, one arm per bank and round.
    case.say("every bank, every check bit, spread data bits")
    case.apb_write(REG_COUNT_CORRECTED, 0)
    for round_index in range(24):
        for bank in range(8):
            if round_index < 16:
                position = 128 + (round_index + 2 * bank) % 16
            else:
                position = ((round_index - 16) * 16 + 2 * bank + 1) % 128
            inject(case, bank, position)
        for bank in range(8):
            offset = offset_of(bank, 200 + round_index)
            case.write(FETCH, fetch_address(offset), pattern(offset, 290 + round_index))
        case.sync()
        for bank in range(8):
            case.read(HOST0, address(HOST0, offset_of(bank, 200 + round_index)))
        case.sync()
    case.apb_read(REG_COUNT_CORRECTED)
    case.apb_read(REG_COUNT_UNCORRECTABLE)

    # An uncorrectable data lane on a word private to the other function:
    # the metadata lane still decodes, so isolation wins.
    case.say("isolation wins over a bad data lane")
    offset = PRIVATE_REGION[HOST1][0] + 0x21
    bank = offset & 7
    case.sync()
    inject(case, bank, 10, 20)
    case.write(HOST1, address(HOST1, offset), pattern(offset, 240))
    case.sync()
    case.read(HOST0, address(HOST0, offset))
    case.read(HOST1, address(HOST1, offset))
    case.read(FETCH, fetch_address(offset), func=0)
    case.sync()
    offset += 8
    inject(case, bank, 140)
    case.write(HOST1, address(HOST1, offset), pattern(offset, 241))
    case.sync()
    case.read(HOST0, address(HOST0, offset))
    case.write(HOST0, address(HOST0, offset), pattern(offset, 242), be=0x0001)
    case.sync()
    case.read(HOST1, address(HOST1, offset))
    case.sync()
    for register in (REG_COUNT_CORRECTED, REG_COUNT_UNCORRECTABLE, REG_COUNT_ISOLATED):
        case.apb_read(register)
        case.apb_write(register, 0x1234)
        case.apb_read(register)


# windows, permissions and the register map
def case_windows(case):
    # At power-up the core reset is released before the APB reset, but only
    # after the APB reset has been low for the five apb_pclk cycles that the
    # interface asks for. Every register must still read its reset value.
    case.power_up(core_first=True, core_cycles=60, apb_cycles=5)
    case.watchdog(40000)
    case.apb_poll(REG_STATUS, 0x1, 1, tries=100)

    case.say("register reset values")
    registers = [REG_STATUS, REG_CONTROL, REG_WEIGHTS, REG_OUTSTANDING0, REG_OUTSTANDING1,
                 REG_COUNT_CORRECTED, REG_COUNT_UNCORRECTABLE, REG_COUNT_ISOLATED, REG_COUNT_DENIED,
                 REG_FIRST_ERROR_ADDRESS, REG_FIRST_ERROR_INFO, REG_INJECT, REG_CLEAR_FIRST,
                 REG_CLEAR_LAST]
    for register in registers:
        case.apb_read(register)
    for host in (HOST0, HOST1):
        for window in (0, 3, 7):
            for field_index in range(4):
                case.apb_read(window_register(host, window, field_index))

    case.say("writable fields and unused bits")
    writable = [REG_WEIGHTS, REG_CLEAR_FIRST, REG_CLEAR_LAST]
    for host in (HOST0, HOST1):
        for window in (2, 5):
            writable += [window_register(host, window, field_index) for field_index in range(4)]
    for value in (0xFFFFFFFF, 0x5A5A5A5A, 0xA5A5A5A5, 0):
        for register in writable:
            case.apb_write(register, value)
            case.apb_read(register)
    case.apb_write(REG_INJECT, 0x7FFFFFFF & 0x0701FFFF)
    case.apb_read(REG_INJECT)
    case.apb_write(REG_INJECT, 0)
    case.apb_read(REG_INJECT)

    case.say("unmapped addresses answer pslverr")
    for register in (0x014, 0x018, 0x01C, 0x038, 0x03C, 0x044, 0x04C, 0x05C, 0x0FC, 0x180, 0x1FC,
                     0x280, 0x300, 0xFFC):
        case.apb_write(register, 0xFFFFFFFF)
        case.apb_read(register)
    for register in registers:
        case.apb_read(register)

    case.say("window hits, limits and permissions")
    # window 0: read only, offsets 0x100..0x10F
    case.set_window(HOST0, 0, 0x100, 16, 0x100, WINDOW_ENABLE | WINDOW_READ)
    # window 1: write only over the same range, higher number
    case.set_window(HOST0, 1, 0x100, 16, 0x100, WINDOW_ENABLE | WINDOW_WRITE)
    # window 2: read and write, offsets 0x200..0x23F mapped to 0x300
    case.set_window(HOST0, 2, 0x200, 64, 0x300, EVERY)
    # window 3: disabled, would cover 0x400..
    case.set_window(HOST0, 3, 0x400, 16, 0x400, WINDOW_READ | WINDOW_WRITE)
    # window 4: maps the top of the host range past 4095 to wrap round
    case.set_window(HOST0, 4, 0x800, 32, 0xFF0, EVERY)
    # window 5: overlaps window 2 with another target, loses to window 2
    case.set_window(HOST0, 5, 0x200, 64, 0x500, EVERY)
    # host 1 window 6 only
    case.set_window(HOST1, 6, 0x000, 4096, 0x000, EVERY)
    case.sync()

    for offset in (0x100, 0x10F, 0x200, 0x23F, 0x800, 0x80F, 0x810, 0x81F, 0x300, 0x30F):
        case.write(FETCH, fetch_address(offset & 0xFFF), pattern(offset, 300))
    case.sync()
    samples = [0x0FF, 0x100, 0x107, 0x10F, 0x110, 0x1FF, 0x200, 0x23F, 0x240, 0x400, 0x40F,
               0x800, 0x80F, 0x810, 0x81F, 0x820]
    for offset in samples:
        case.read(HOST0, host_address(HOST0, offset))
        case.write(HOST0, host_address(HOST0, offset), pattern(offset, 301), be=0x00FF)
        case.read(HOST0, host_address(HOST0, offset))
    case.read(HOST0, host_address(HOST0, 0x100) + 0xC)
    case.read(HOST0, 0x0000_0000)
    case.read(HOST0, 0xFFFF_FFF0)
    case.write(HOST0, 0x3000_0000, 1)
    case.sync()
    for offset in (0x0FF, 0x100, 0x10F, 0x300, 0x33F, 0x500, 0xFF0, 0xFFF, 0x000, 0x00F):
        case.read(HOST1, host_address(HOST1, offset))
    case.sync()
    for register in (REG_COUNT_DENIED, REG_FIRST_ERROR_ADDRESS, REG_FIRST_ERROR_INFO):
        case.apb_read(register)

    case.say("first error capture re-arms")
    case.apb_write(REG_FIRST_ERROR_INFO, 0)
    case.apb_read(REG_FIRST_ERROR_INFO)
    case.apb_write(REG_FIRST_ERROR_INFO, 1)
    case.apb_read(REG_FIRST_ERROR_INFO, mask=0x1)
    case.write(HOST1, host_address(HOST0, 0x12), 5)
    case.sync()
    case.apb_read(REG_FIRST_ERROR_INFO)
    case.apb_read(REG_FIRST_ERROR_ADDRESS)
    case.read(HOST0, host_address(HOST0, 0x7777))
    case.sync()
    case.apb_read(REG_FIRST_ERROR_INFO)
    case.apb_read(REG_COUNT_DENIED)
    case.apb_write(REG_COUNT_DENIED, 0)
    case.apb_read(REG_COUNT_DENIED)

    case.say("reserved operations and a fetch flush are answered denied")
    case.apb_write(REG_COUNT_DENIED, 0)
    for port in PORTS:
        case.request(port, OP_RESERVED, address(port, 0x100))
    case.request(HOST0, OP_RESERVED, 0x7000_0000)
    case.flush(FETCH)
    case.sync()
    case.apb_read(REG_COUNT_DENIED)
    case.apb_read(REG_FIRST_ERROR_INFO)

    case.say("read-only registers ignore writes")
    for register in (REG_STATUS, REG_OUTSTANDING0, REG_OUTSTANDING1, REG_FIRST_ERROR_ADDRESS):
        case.apb_write(register, 0xFFFFFFFF)
        case.apb_read(register)
    case.apb_read(REG_CLEAR_START)

    case.say("a write with no byte enables is dropped")
    case.write(HOST0, host_address(HOST0, 0x210), pattern(0x210, 310), be=0)
    case.write(FETCH, fetch_address(0x311), pattern(0x311, 310), be=0)
    case.sync()
    case.read(HOST0, host_address(HOST0, 0x210))
    case.read(FETCH, fetch_address(0x311))
    case.sync()
    case.apb_read(REG_COUNT_DENIED)

    case.say("a window change applies after the transfer")
    case.set_window(HOST0, 2, 0x200, 64, 0x700, EVERY)
    case.sync()
    case.read(HOST0, host_address(HOST0, 0x200))
    case.write(HOST0, host_address(HOST0, 0x201), pattern(0x701, 320))
    case.apb_write(window_register(HOST0, 2, 3), 0)
    case.sync()
    case.read(HOST0, host_address(HOST0, 0x201))
    case.read(FETCH, fetch_address(0x701))
    case.sync()

    case.say("port enable holds requests back")
    case.apb_write(REG_CONTROL, 0x1)
    case.apb_read(REG_CONTROL)
    case.sync()
    case.model.control = 0x3
    case.read(HOST1, host_address(HOST1, 0x701))
    case.model.control = 0x1
    case.wait(120)
    case.expect_queued(HOST1, 1)
    case.apb_write(REG_CONTROL, 0x3)
    case.sync()
    case.apb_read(REG_CONTROL)


# isolation between the functions
def case_isolation(case):
    case.watchdog(40000)
    case.standard_windows()
    private_first = PRIVATE_REGION[HOST1][0]

    # Host 1 writes a secret through its private window. Host 0 and the
    # fetch port naming function 0 then write single bytes into it through
    # the overlapping shared window. Every such write must be dropped and the
    # secret stays unreadable to function 0 (DR-03).
    case.say("DR-03 partial writes into a private word")
    secrets = [private_first + index for index in range(8)]
    for offset in secrets:
        case.write(HOST1, address(HOST1, offset), pattern(offset, 400))
    case.sync()
    # Host 0 goes first so that the first error logged is its own.
    for index, offset in enumerate(secrets):
        case.write(HOST0, address(HOST0, offset), pattern(offset, 401), be=1 << index)
    case.sync()
    for index, offset in enumerate(secrets):
        case.write(FETCH, address(FETCH, offset), pattern(offset, 402), be=0x8000 >> index, func=0)
    case.sync()
    for offset in secrets:
        case.read(HOST0, address(HOST0, offset))
        case.read(HOST1, address(HOST1, offset))
        case.read(FETCH, address(FETCH, offset), func=0)
        case.read(FETCH, address(FETCH, offset), func=1)
    case.sync()
    for register in (REG_COUNT_ISOLATED, REG_FIRST_ERROR_INFO, REG_FIRST_ERROR_ADDRESS):
        case.apb_read(register)

    case.say("function 1 partial writes still merge")
    for offset in secrets[:4]:
        case.write(HOST1, address(HOST1, offset), pattern(offset, 403), be=0x0FF0)
        case.write(FETCH, address(FETCH, offset), pattern(offset, 404), be=0x000F, func=1, private=1)
    case.sync()
    for offset in secrets[:4]:
        case.read(HOST1, address(HOST1, offset))
        case.read(HOST0, address(HOST0, offset))

    # Host 0's partial write right behind the fetch port's private write to
    # the same word meets the pending write-back, whose metadata decides.
    case.say("private mark on a pending write-back")
    for gap in (1, 2, 3):
        offset = 0x700 + gap
        case.sync()
        case.write(FETCH, address(FETCH, offset), pattern(offset, 410), be=0x00FF, func=1, private=1, at=1)
        case.write(FETCH, address(FETCH, offset), pattern(offset, 411), be=0xFF00, func=0, at=1 + gap)
        case.read(FETCH, address(FETCH, offset), func=1)
        case.read(FETCH, address(FETCH, offset), func=0)
        case.sync()
        case.read(HOST0, address(HOST0, offset))
        case.read(HOST1, address(HOST1, offset))

    # Fetch writes carry their own private mark, so a word written for one
    # function stays private to it (DR-15).
    case.say("DR-15 fetch writes, private mark 0 and 1")
    for index, (func, private) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
        offset = 0x720 + index
        case.write(FETCH, address(FETCH, offset), pattern(offset, 420), func=func, private=private)
    case.sync()
    for index in range(4):
        offset = 0x720 + index
        case.read(HOST0, address(HOST0, offset))
        case.read(HOST1, address(HOST1, offset))
        case.read(FETCH, address(FETCH, offset), func=0)
        case.read(FETCH, address(FETCH, offset), func=1)
    case.sync()

    case.say("host 0 private region against host 1")
    first0 = PRIVATE_REGION[HOST0][0]
    for index in range(4):
        offset = first0 + index
        case.write(HOST0, address(HOST0, offset), pattern(offset, 430))
    case.sync()
    for index in range(4):
        offset = first0 + index
        case.write(HOST1, address(HOST1, offset), pattern(offset, 431), be=0x0F00)
        case.read(HOST1, address(HOST1, offset))
        case.read(HOST0, address(HOST0, offset))

    # A full write through the shared window is not checked: it takes the
    # word over and clears the private mark.
    case.say("full write over a private word")
    offset = first0 + 8
    case.write(HOST0, address(HOST0, offset), pattern(offset, 440))
    case.sync()
    case.write(HOST1, address(HOST1, offset), pattern(offset, 441))
    case.sync()
    case.read(HOST0, address(HOST0, offset))
    case.read(HOST1, address(HOST1, offset))
    case.sync()
    case.apb_read(REG_COUNT_ISOLATED)


# response stalls
def case_stalls(case):
    case.watchdog(40000)
    case.standard_windows()
    fill(case, range(0, 0x200), salt=500)
    case.sync()

    # One port streams reads to one bank with rsp_ready low, then released
    # in a toggling pattern. Every tag must be answered exactly once (DR-02).
    for port in PORTS:
        case.say(f"port {port} reads one bank, rsp_ready low")
        bank = 3
        case.rsp_ready(port, READY_LOW)
        case.sync()
        for index in range(10):
            case.read(port, address(port, offset_of(bank, index)), at=1 if index == 0 else 0)
        case.wait(150)
        if port != FETCH:
            case.apb_read_live_outstanding(port)
        case.rsp_ready(port, READY_ALTERNATE, 3)
        for index in range(10, 60):
            case.read(port, address(port, offset_of(bank, index % 64)))
        case.sync()
        case.rsp_ready(port, READY_RANDOM, 30)
        for index in range(60):
            case.read(port, address(port, offset_of(bank, index % 64)))
        case.sync()
        case.rsp_ready(port, READY_HIGH)

    # A stalled host must not slow another port on the same bank.
    case.say("host0 stalled, host1 at full rate on its bank")
    case.rsp_ready(HOST0, READY_LOW)
    case.sync()
    for index in range(16):
        case.read(HOST0, address(HOST0, offset_of(6, index)), at=1 if index == 0 else 0)
    case.wait(100)
    for index in range(48):
        case.read(HOST1, address(HOST1, offset_of(6, 16 + index)), at=1 if index == 0 else 0, measure=True)
    case.wait(150)
    case.report(REPORT_EACH_RATE, threshold=100, text="host1 beside a stalled host0")
    case.apb_read_live_outstanding(HOST0)
    case.rsp_ready(HOST0, READY_RANDOM, 50)
    case.sync()
    case.rsp_ready(HOST0, READY_HIGH)

    # Every bank holds a response queue per port, so each pair is filled with
    # rsp_ready low and drained with it toggling.
    case.say("DR-02 every bank and port, stall then toggle")
    for bank in range(8):
        for port in PORTS:
            case.rsp_ready(port, READY_LOW)
            case.sync()
            for index in range(12):
                case.read(port, address(port, offset_of(bank, index)), at=1 if index == 0 else 0)
            case.wait(40)
            case.rsp_ready(port, READY_ALTERNATE, 2)
            for index in range(12, 28):
                case.read(port, address(port, offset_of(bank, index)))
            case.sync()
            case.rsp_ready(port, READY_HIGH)

    case.say("all ports, every bank, random rsp_ready")
    for port in PORTS:
        case.rsp_ready(port, READY_RANDOM, 40 + 20 * port)
        case.request_gaps(port, 20)
    case.sync()
    for index in range(160):
        for port in PORTS:
            offset = (index * 5 + 64 * port) % 0x200
            if index % 4 == 3 and port != FETCH:
                case.write(port, address(port, 0x300 + 64 * port + index % 64), pattern(index, 510),
                           be=0xFFFF if index % 8 == 3 else 0x00FF)
            else:
                case.read(port, address(port, offset))
    case.sync()
    for port in PORTS:
        case.rsp_ready(port, READY_HIGH)
        case.request_gaps(port, 0)
    for index in range(0, 128, 3):
        case.read(FETCH, address(FETCH, 0x300 + index))
    case.sync()
    case.apb_read(REG_OUTSTANDING0)
    case.apb_read(REG_OUTSTANDING1)

    # A port takes its waiting responses from the banks in turn. Eight reads
    # of bank 4 come first and fill the port's output buffer while rsp_ready
    # is low, so every read of banks 1 and 0 behind them has its response
    # waiting in its bank when rsp_ready rises.
    case.say("responses waiting in two banks, taken in turn")
    for port in PORTS:
        case.rsp_ready(port, READY_LOW)
        case.sync()
        for index in range(8):
            case.read(port, address(port, offset_of(4, 32 + index)), at=1 if index == 0 else 0)
        for index in range(4):
            case.read(port, address(port, offset_of(1, 32 + index)), turn_bank=1)
            case.read(port, address(port, offset_of(0, 32 + index)), turn_bank=0)
        case.wait(60)
        case.rsp_ready(port, READY_HIGH)
        case.sync()


# failover with region clear
def case_failover(case):
    case.watchdog(60000)
    case.standard_windows()
    region_first, region_words = 0x600, 64
    region = range(region_first, region_first + region_words)
    base = 0x4000
    every_private = EVERY | WINDOW_PRIVATE
    case.set_window(HOST0, 2, base, region_words, region_first, every_private)

    case.say("host0 owns a private region")
    for offset in region:
        case.write(HOST0, host_address(HOST0, base + offset - region_first), pattern(offset, 600))
    case.sync()

    # Host 0 stops taking responses with reads queued in one bank and a
    # write W behind them (DR-05). Eleven reads fill the output buffer and
    # the bank's response queue and leave one at the head of the bank queue.
    case.say("DR-05 host0 stalls with a write queued")
    case.rsp_ready(HOST0, READY_LOW)
    case.sync()
    bank_offsets = [offset for offset in region if offset & 7 == 2]
    for index in range(11):
        offset = bank_offsets[index % len(bank_offsets)]
        case.read(HOST0, host_address(HOST0, base + offset - region_first), at=1 if index == 0 else 0)
    late = bank_offsets[3]
    case.write(HOST0, host_address(HOST0, base + late - region_first), pattern(late, 601))
    case.wait(200)
    case.expect_queued(HOST0, 0)

    # Discard may withdraw a response already presented, so the bench takes
    # host 0's answers as optional from here on.
    case.say("firmware hands the region over")
    case.make_optional(HOST0)
    case.apb_write(REG_CONTROL, 0x2)
    case.apb_write(REG_CONTROL, 0x6)
    case.apb_poll(REG_OUTSTANDING0, 0xFFFF, 0)
    case.apb_write(window_register(HOST0, 2, 3), 0)
    case.apb_write(REG_CLEAR_FIRST, region_first << 4)
    case.apb_write(REG_CLEAR_LAST, (region_first + region_words - 1) << 4)
    case.apb_write(REG_CLEAR_START, 1)
    case.apb_poll(REG_STATUS, 0x2, 0)
    case.set_window(HOST1, 2, base, region_words, region_first, every_private)
    case.purge(HOST0)
    case.rsp_ready(HOST0, READY_HIGH)
    case.apb_write(REG_CONTROL, 0x3)
    case.sync()

    case.say("DR-14 the new owner reads zero")
    for offset in region:
        if offset % 5 == 0:
            case.read(HOST1, host_address(HOST1, base + offset - region_first))
    case.sync()

    case.say("host1 writes the region after the clear")
    for offset in region:
        host_offset = base + offset - region_first
        if offset % 3 == 0:
            case.write(HOST1, host_address(HOST1, host_offset), pattern(offset, 610), be=0x0FF0)
        else:
            case.write(HOST1, host_address(HOST1, host_offset), pattern(offset, 611))
    tag = case.flush(HOST1)
    case.wait_response(HOST1, tag, 400)

    case.say("host0 is kept out, host1 data survives")
    for offset in region:
        host_offset = base + offset - region_first
        case.write(HOST0, host_address(HOST0, host_offset), pattern(offset, 620))
        if offset % 4 == 0:
            case.write(HOST0, host_address(HOST0, offset), pattern(offset, 621), be=0x0001)
    case.sync()
    for offset in region:
        case.read(HOST1, host_address(HOST1, base + offset - region_first))
        if offset % 4 == 0:
            case.read(HOST0, host_address(HOST0, offset))
    case.sync()
    for register in (REG_COUNT_DENIED, REG_COUNT_ISOLATED, REG_OUTSTANDING0, REG_OUTSTANDING1,
                     REG_STATUS):
        case.apb_read(register, mask=0xFFFF if register != REG_STATUS else 0x3)

    wrapped_handover(case)

    case.say("a region clear with first after last clears nothing")
    case.apb_write(REG_CLEAR_FIRST, 0x610 << 4)
    case.apb_write(REG_CLEAR_LAST, 0x60F << 4)
    case.apb_write(REG_CLEAR_START, 1)
    case.apb_poll(REG_STATUS, 0x2, 0)
    for offset in range(0x608, 0x618):
        case.read(HOST1, host_address(HOST1, base + offset - region_first))
    case.sync()

    # Each bank works out its own first and last word from the offsets, so
    # the ranges start and end at every bank position.
    case.say("region clears starting and ending in every bank")
    for index in range(8):
        first = 0x700 + 0x20 * index + index
        last = first + 9 + 2 * index
        around = range(first - 8, last + 9)
        for offset in around:
            case.write(FETCH, fetch_address(offset), pattern(offset, 640 + index))
        case.sync()
        case.apb_write(REG_CLEAR_FIRST, first << 4)
        case.apb_write(REG_CLEAR_LAST, last << 4)
        case.apb_write(REG_CLEAR_START, 1)
        case.apb_poll(REG_STATUS, 0x2, 0)
        for offset in around:
            case.read(FETCH, fetch_address(offset))
        case.sync()

    case.say("a region clear with traffic running")
    case.apb_write(REG_CLEAR_FIRST, 0x900 << 4)
    case.apb_write(REG_CLEAR_LAST, 0x9FF << 4)
    for offset in range(0x900, 0xA00):
        case.write(FETCH, fetch_address(offset), pattern(offset, 630))
    case.sync()
    case.apb_write(REG_CLEAR_START, 1, blocking=False)
    for index in range(300):
        offset = 0xA00 + index
        case.write(FETCH, fetch_address(offset), pattern(offset, 631))
        case.read(HOST0, host_address(HOST0, 0x300 + index % 64))
    case.apb_idle()
    case.apb_poll(REG_STATUS, 0x2, 0)
    case.sync()
    for offset in range(0x900, 0xA00, 5):
        case.read(HOST1, host_address(HOST1, offset))
    for offset in range(0xA00, 0xB2C, 7):
        case.read(HOST0, host_address(HOST0, offset))
    case.sync()

    clear_races(case)


def wrapped_handover(case):
    """Hand over a region that wraps past offset 0xFFF0, cleared as two ranges (DR-21)."""
    case.say("DR-21 handover of a region wrapping past 0xFFF0")
    every_private = EVERY | WINDOW_PRIVATE
    region_first, region_words, base = 0xFE8, 40, 0x5000
    region = [(region_first + index) & 0xFFF for index in range(region_words)]
    case.set_window(HOST0, 3, base, region_words, region_first, every_private)
    for index, offset in enumerate(region):
        case.write(HOST0, host_address(HOST0, base + index), pattern(offset, 650))
    for offset in (0xFE7, 0x010):
        case.write(FETCH, fetch_address(offset), pattern(offset, 651))
    case.sync()
    for offset in region[::7]:
        case.read(HOST1, host_address(HOST1, offset))
    case.sync()

    # Steps 1 to 3, then steps 4 and 5 for the upper and the lower part.
    case.apb_write(REG_CONTROL, 0x2)
    case.apb_write(REG_CONTROL, 0x6)
    case.apb_poll(REG_OUTSTANDING0, 0xFFFF, 0)
    case.apb_write(window_register(HOST0, 3, 3), 0)
    for first, last in ((region_first, 0xFFF), (0x000, region[-1])):
        case.apb_write(REG_CLEAR_FIRST, first << 4)
        case.apb_write(REG_CLEAR_LAST, last << 4)
        case.apb_write(REG_CLEAR_START, 1)
        case.apb_poll(REG_STATUS, 0x2, 0)
    case.set_window(HOST1, 3, base, region_words, region_first, every_private)
    case.apb_write(REG_CONTROL, 0x3)
    case.sync()

    case.say("DR-21 the new owner reads zero in both parts")
    for index in range(region_words):
        case.read(HOST1, host_address(HOST1, base + index))
    for offset in (0xFE7, 0x010):
        case.read(FETCH, fetch_address(offset))
    case.sync()
    case.apb_write(window_register(HOST1, 3, 3), 0)


def clear_races(case):
    """Requests to words of a range while it is cleared, each order accepted."""
    case.say("requests inside a range while it is cleared")
    first, last = 0x800, 0xFFF
    case.apb_write(REG_CLEAR_FIRST, first << 4)
    case.apb_write(REG_CLEAR_LAST, last << 4)
    for offset in range(first, last + 1):
        case.write(FETCH, fetch_address(offset), pattern(offset, 660))
    case.sync()

    # Early requests go to the top of each bank's range, which the clear
    # reaches last, and later ones to the bottom, which it reaches first, so
    # both orders occur. Each word gets one request.
    old = case.fork()
    case.apb_write(REG_CLEAR_START, 1, blocking=False)
    erased = case.fork()
    words = []
    for index in range(96):
        if index < 48:
            offset = last - 8 * index - index % 8
        else:
            offset = first + 8 * (index - 48) + index % 8
        words.append(offset)
        at = 1 + 5 * index
        if index % 3 == 0:
            kept = old.request(HOST0, OP_READ, host_address(HOST0, offset), func=HOST0)
            case.read(HOST0, host_address(HOST0, offset), at=at, alternative=kept)
        elif index % 3 == 1:
            data = pattern(offset, 661)
            be = FULL_BE if index % 2 else 0x0FF0
            case.write(HOST1, host_address(HOST1, offset), data, be=be, at=at)
            written = copy.deepcopy(old)
            written.request(HOST1, OP_WRITE, host_address(HOST1, offset), data, be, HOST1)
            written.region_clear()
            erased.memory[offset] = written.memory[offset]
        else:
            kept = old.request(FETCH, OP_READ, fetch_address(offset), func=0)
            case.read(FETCH, fetch_address(offset), at=at, alternative=kept)
    case.apb_idle()
    case.apb_poll(REG_STATUS, 0x2, 0)
    case.sync()

    case.say("after the clear, written or erased, outside kept")
    for offset in words:
        other = erased.request(FETCH, OP_READ, fetch_address(offset), func=0)
        case.read(FETCH, fetch_address(offset), alternative=other)
    for offset in (0x7FF, 0x7F8, 0x7F0):
        case.read(FETCH, fetch_address(offset))
    case.sync()


# core reset alone
def traffic_burst(case, count, salt):
    for index in range(count):
        for port in PORTS:
            offset = 0x100 + (index * 3 + 40 * port) % 0x100
            if index % 3 == 0:
                case.write(port, address(port, offset), pattern(offset, salt), be=0x0FF0 if index % 2 else FULL_BE)
            else:
                case.read(port, address(port, offset))


def core_resets(case):
    case.apb_write(REG_WEIGHTS, 0x321)
    fill(case, range(0x100, 0x200), salt=700)
    case.sync()

    for hold in (400, 12):
        case.say(f"DR-06 DR-16 core reset for {hold} cycles in traffic")
        case.sync()
        traffic_burst(case, 120, 701)
        case.wait(40)
        case.core_reset_assert()
        if hold > 100:
            case.wait(30)
            case.say("registers answer pslverr during core reset")
            case.apb_write(REG_CONTROL, 0x0)
            case.apb_write(REG_WEIGHTS, 0x777)
            case.apb_read(REG_WEIGHTS)
            case.apb_read(REG_CONTROL)
            case.apb_write(window_register(HOST0, 1, 3), 0)
            case.wait(100)
            case.apb_read(REG_STATUS)
            case.apb_write(REG_COUNT_DENIED, 0)
        else:
            case.wait(hold)
        case.core_reset_release()

        # Program the windows during the sweep, then hold the first requests
        # ready so that each is taken in the first cycle ready is high (DR-04).
        # Window 3 keeps its reset base and target of zero, so two writes per
        # host open it, and they finish well inside the sweep.
        case.say("first accesses after the sweep")
        for host in (HOST0, HOST1):
            case.apb_write(window_register(host, 3, 1), 0xFFFF_FFF0)
            case.apb_write(window_register(host, 3, 3), EVERY)
        first_offsets = (0x100, 0x101, 0x102)
        case.write(HOST0, fetch_address(first_offsets[0]), pattern(1, 702), be=0x0010, first=True)
        case.read(HOST1, fetch_address(first_offsets[1]), first=True)
        case.write(FETCH, fetch_address(first_offsets[2]), pattern(2, 702), be=0x8000, first=True)
        case.sync()
        for offset in first_offsets:
            for port in PORTS:
                case.read(port, fetch_address(offset))
        for host in (HOST0, HOST1):
            case.apb_write(window_register(host, 3, 3), 0)
        case.standard_windows()
        case.apb_read(REG_CONTROL)
        case.apb_read(REG_WEIGHTS)
        case.sync()
        case.apb_read(REG_STATUS, mask=0x3F)
        for register in (REG_COUNT_CORRECTED, REG_COUNT_UNCORRECTABLE, REG_COUNT_ISOLATED,
                         REG_COUNT_DENIED, REG_OUTSTANDING0, REG_OUTSTANDING1):
            case.apb_read(register)
        case.say("untouched words read zero after the sweep")
        for bank in range(8):
            for port in PORTS:
                case.read(port, address(port, offset_of(bank, 300 + port)))
        case.sync()
        fill(case, range(0x100, 0x200), salt=703)
        case.sync()


# APB reset alone
def apb_resets(case):
    case.apb_write(REG_WEIGHTS, 0x241)
    case.read(HOST0, host_address(HOST0, 0x5000))
    fill(case, range(0x100, 0x200), salt=800)
    case.sync()

    for hold in (40, 400):
        case.say(f"DR-06 apb reset for {hold} cycles in traffic")
        case.sync()
        traffic_burst(case, 150, 801 + hold)
        case.wait(30)
        case.apb_idle()
        case.apb_reset_assert()
        case.wait(hold)
        case.apb_reset_release()
        case.say("first transfer after the apb reset")
        case.apb_read(REG_WEIGHTS)
        for register in (REG_CONTROL, REG_COUNT_DENIED, window_register(HOST0, 1, 3),
                         window_register(HOST1, 0, 0)):
            case.apb_read(register)
        case.sync()
        case.apb_read(REG_STATUS, mask=0x3)

    # The bench asserts the APB reset at the first apb_pclk edge after the
    # wait and checks that the transfer is still under way. The written
    # register may hold the old or the new value.
    abandoned = (
        (REG_WEIGHTS, 0x0A5, 0),
        (REG_CLEAR_FIRST, 0x0123_4560, 8),
        (REG_CLEAR_LAST, 0x0000_ABC0, 18),
        (REG_WEIGHTS, 0x3C6, 28),
        (REG_CLEAR_FIRST, 0x0000_0770, 38),
    )
    for register, value, delay in abandoned:
        case.say(f"apb reset with a write in flight, {delay} cycles in")
        case.sync()
        traffic_burst(case, 30, 820 + delay)
        case.apb_idle()
        case.emit(f"apb write {register:03x} {value:08x}, abandoned", command=CMD_APB_WRITE,
                  arg0=register, wdata=value)
        case.wait(delay)
        case.emit("apb reset asserted with a transfer in flight", command=CMD_APB_RESET_ASSERT, op=1)
        case.wait(60)
        case.apb_reset_release()
        written = case.fork()
        written.apb_write(register, value)
        other, _ = written.apb_read(register)
        read_either_value(case, register, other)
        case.apb_write(register, case.model.apb_read(register)[0])
        case.apb_read(REG_CONTROL)
        case.sync()

    case.say("apb reset with a read in flight")
    case.apb_idle()
    case.emit("apb read 02c, abandoned", command=CMD_APB_READ, arg0=REG_COUNT_DENIED, alt_data=0)
    case.wait(20)
    case.emit("apb reset asserted with a transfer in flight", command=CMD_APB_RESET_ASSERT, op=1)
    case.wait(60)
    case.apb_reset_release()
    case.apb_read(REG_COUNT_DENIED)
    case.apb_write(REG_WEIGHTS, 0x241)
    case.apb_read(REG_WEIGHTS)

    case.say("the core keeps its settings")
    case.read(HOST0, host_address(HOST0, 0x5000))
    for offset in range(0x100, 0x200, 11):
        case.read(HOST1, address(HOST1, offset))
    case.sync()
    case.apb_read(REG_COUNT_DENIED)


# APB writes straddled by short core resets
STRADDLE_WRITES = (
    (window_register(HOST0, 2, 3), EVERY),
    (REG_WEIGHTS, 0x5A3),
    (window_register(HOST1, 5, 3), EVERY | WINDOW_PRIVATE),
    (REG_CONTROL, 0x1),
    (window_register(HOST0, 6, 0), 0x1234_5670),
)
STRADDLE_OFFSETS = (-14, -8, 0, 1, 2, 3, 4, 6, 9, 13, 18, 25)


def straddled_resets(case):
    case.say("apb writes across short core resets")
    case.sync()
    for index, offset in enumerate(STRADDLE_OFFSETS):
        register, value = STRADDLE_WRITES[index % len(STRADDLE_WRITES)]
        length = 1 + index % 3
        kept = case.apb_write_across_reset(register, value, offset, length)
        case.apb_idle()
        case.wait(CORE_RELEASE_SETTLE)
        case.apb_read_after_reset(register, kept)

        # Write the reset value back, as the written value may have been kept.
        reset_value, _ = case.model.apb_read(register)
        case.apb_write(register, reset_value)

    case.say("windows closed after the last reset")
    case.sync()
    case.apb_poll(REG_STATUS, 0x1, 0x1)
    for host in (HOST0, HOST1):
        case.read(host, host_address(host, 0x10))
    case.sync()
    case.apb_read(REG_COUNT_DENIED)


def case_resets(case):
    case.watchdog(60000)
    case.standard_windows()
    core_resets(case)
    apb_resets(case)
    straddled_resets(case)


# random traffic against the model
def buffer_offset(case, port, target, op):
    if port == FETCH:
        return (target >> 4) & 0xFFF
    hit = case.model.translate(port, target, op)
    return None if hit is None else hit[0]


def case_random(case, seed):
    rng = random.Random(seed)
    case.watchdog(60000)
    case.standard_windows()
    for port in PORTS:
        case.rsp_ready(port, READY_RANDOM, 70)
        case.request_gaps(port, 15)

    # Within a segment a word is written by one port at most, and read only
    # by that port, so every outcome is independent of the order between ports.
    for segment in range(10):
        case.say(f"random segment {segment}")
        case.sync()
        if segment % 3 == 1:
            case.apb_write(REG_WEIGHTS, rng.randrange(0, 0x1000))
            window = rng.randrange(2, WINDOWS)
            host = rng.randrange(2)
            offset = rng.randrange(0, 0xF00)
            control = rng.choice((EVERY, EVERY | WINDOW_PRIVATE, WINDOW_ENABLE | WINDOW_READ,
                                  WINDOW_ENABLE | WINDOW_WRITE, 0))
            case.set_window(host, window, 0x1000 + offset, rng.randrange(1, 256), offset, control)
            case.sync()
        writers = {}
        readers = {}
        for _ in range(200):
            port = rng.choice(PORTS)
            func = rng.randrange(2) if port == FETCH else port
            region = rng.random()
            if region < 0.15 and port != FETCH:
                offset = rng.randrange(PRIVATE_REGION[port][0], PRIVATE_REGION[port][1] + 1)
            elif region < 0.25:
                offset = rng.randrange(0xD00, 0xF00)
            else:
                offset = 0x80 * segment + rng.randrange(0, 0x80)
            if port != FETCH and rng.random() < 0.1:
                target = host_address(port, 0x1000 + rng.randrange(0, 0x1000))
            else:
                target = address(port, offset)
            kind = rng.random()
            if kind < 0.45:
                word = buffer_offset(case, port, target, OP_READ)
                if word is not None and writers.get(word, port) != port:
                    continue
                if word is not None:
                    readers.setdefault(word, set()).add(port)
                case.read(port, target, func=func)
            elif kind < 0.95:
                word = buffer_offset(case, port, target, OP_WRITE)
                if word is not None:
                    if writers.get(word, port) != port or readers.get(word, {port}) - {port}:
                        continue
                    writers[word] = port
                be = FULL_BE if rng.random() < 0.5 else rng.randrange(1, FULL_BE)
                private = rng.randrange(2) if port == FETCH else 0
                case.write(port, target, rng.getrandbits(128), be=be, func=func, private=private)
            elif port != FETCH:
                case.flush(port)
        case.sync(idle=16)
        for register in (REG_COUNT_CORRECTED, REG_COUNT_UNCORRECTABLE, REG_COUNT_ISOLATED,
                         REG_COUNT_DENIED, REG_OUTSTANDING0, REG_OUTSTANDING1):
            case.apb_read(register)
    for port in PORTS:
        case.rsp_ready(port, READY_HIGH)
        case.request_gaps(port, 0)


CASES = {
    "workload": ("sustained workload, rates and latency", case_workload),
    "fairness": ("weighted round robin on one bank", case_fairness),
    "hazards": ("same-word hazards and partial writes", case_hazards),
    "flush": ("flushes by both hosts", case_flush),
    "ecc": ("error correction and injection", case_ecc),
    "windows": ("windows, permissions, denial and registers", case_windows),
    "isolation": ("isolation between the functions", case_isolation),
    "stalls": ("response stalls", case_stalls),
    "failover": ("failover with region clear", case_failover),
    "resets": ("each reset alone in traffic", case_resets),
    "random": ("random traffic against the model", lambda case: case_random(case, 1)),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=str(CASE_DIR), help="output folder")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    output = Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    for name in names:
        title, build = CASES[name]
        case = Case(name, title, build)
        print(f"case {name}: generating")
        build(case)
        path = case.write_file(output)
        print(f"case {name}: {len(case.lines)} lines in {path}")


if __name__ == "__main__":
    main()
