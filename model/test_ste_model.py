# ============================================================================
# test_ste_model.py : unit tests of the transaction model
# ============================================================================

import random
import unittest

from ste_model import (
    BAND_TICKS, BUY, CASCADE_ELECTIONS, ELECT_LIMIT, FREE_ENTRIES, HALT_CLEAR, ID, LAST_PRINT, LIMIT, MASK32,
    MARKET, QUIET_CYCLES, SELL, STATUS, STATUS_BAND_HALT, STATUS_BUY_EMPTY, STATUS_CASCADE_OPEN,
    STATUS_COUNT_HALT, STATUS_HALTED, STATUS_SELL_EMPTY, STORE_ENTRIES, TOMBSTONES, WINDOW_BASE,
    WINDOW_TICKS, Engine, Status, decode_ack, decode_election, decode_order, decode_print,
    encode_ack, encode_cancel, encode_election, encode_insert, encode_print, run_matcher,
)


def insert(engine, side, price, quantity=1, kind=MARKET, offset=0, reference=0):
    return decode_ack(engine.insert(encode_insert(side, kind, quantity, price, offset, reference)))


def cancel(engine, handle, tag, reference=0):
    return decode_ack(engine.cancel(encode_cancel(handle, tag, reference)))


def elections(words):
    return [decode_election(word) for word in words]


def register(engine, address):
    value, error = engine.read(address)
    assert not error
    return value


def check_conservation(test, engine):
    live = sum(1 for entry in engine.store if entry is not None and not entry.cancelled)
    test.assertEqual(register(engine, FREE_ENTRIES) + live + register(engine, TOMBSTONES), STORE_ENTRIES)


# ----------------------------------------------------------------------------
# Acknowledgments
# ----------------------------------------------------------------------------

class AckStatusTest(unittest.TestCase):
    def setUp(self):
        self.engine = Engine()
        self.engine.print_(100)

    def test_inserted(self):
        ack = insert(self.engine, BUY, 120, reference=0xCAFE_0001)
        self.assertEqual(ack.status, Status.INSERTED)
        self.assertEqual(ack.tag, 0)
        self.assertEqual(ack.client_ref, 0xCAFE_0001)
        self.assertEqual(register(self.engine, STATUS) & STATUS_BUY_EMPTY, 0)

    def test_cancelled(self):
        ack = insert(self.engine, SELL, 80)
        result = cancel(self.engine, ack.handle, ack.tag, reference=77)
        self.assertEqual(result, (Status.CANCELLED, ack.handle, ack.tag, 77))
        self.assertEqual(self.engine.print_(70), [])

    def test_reject_crossed(self):
        self.assertEqual(insert(self.engine, BUY, 100).status, Status.REJECT_CROSSED)
        self.assertEqual(insert(self.engine, BUY, 99).status, Status.REJECT_CROSSED)
        self.assertEqual(insert(self.engine, SELL, 100).status, Status.REJECT_CROSSED)
        self.assertEqual(insert(self.engine, SELL, 101).status, Status.REJECT_CROSSED)
        self.assertEqual(insert(self.engine, BUY, 101).status, Status.INSERTED)
        self.assertEqual(insert(self.engine, SELL, 99).status, Status.INSERTED)

    def test_reject_window(self):
        engine = Engine()
        self.assertFalse(engine.write(WINDOW_BASE, 5000))
        self.assertEqual(insert(engine, BUY, 4999).status, Status.REJECT_WINDOW)
        self.assertEqual(insert(engine, SELL, 5000 + WINDOW_TICKS).status, Status.REJECT_WINDOW)
        self.assertEqual(insert(engine, SELL, 0xFFFF_FFFF).status, Status.REJECT_WINDOW)

    def test_reject_full(self):
        for index in range(STORE_ENTRIES):
            self.assertEqual(insert(self.engine, BUY, 200 + index % 500).status, Status.INSERTED)
        ack = insert(self.engine, BUY, 300, reference=5)
        self.assertEqual(ack, (Status.REJECT_FULL, 0, 0, 5))
        self.assertEqual(register(self.engine, FREE_ENTRIES), 0)

    def test_not_found(self):
        first = insert(self.engine, BUY, 110)
        self.assertEqual(cancel(self.engine, first.handle, first.tag + 1).status, Status.NOT_FOUND)
        self.assertEqual(cancel(self.engine, (first.handle + 1) % STORE_ENTRIES, first.tag).status, Status.NOT_FOUND)
        self.assertEqual(cancel(self.engine, first.handle, first.tag).status, Status.CANCELLED)
        again = cancel(self.engine, first.handle, first.tag, reference=9)
        self.assertEqual(again, (Status.NOT_FOUND, 0, 0, 9))

        second = insert(self.engine, BUY, 111)
        self.assertEqual(len(self.engine.print_(111)), 1)
        self.assertEqual(cancel(self.engine, second.handle, second.tag).status, Status.NOT_FOUND)

        # A tombstone not yet reclaimed is still allocated, so it needs its own case.
        engine = Engine(auto_reclaim=False)
        third = insert(engine, SELL, 400)
        self.assertEqual(cancel(engine, third.handle, third.tag).status, Status.CANCELLED)
        self.assertEqual(register(engine, TOMBSTONES), 1)
        self.assertEqual(cancel(engine, third.handle, third.tag).status, Status.NOT_FOUND)
        self.assertEqual(register(engine, TOMBSTONES), 1)

    def test_reject_malformed(self):
        for opcode in (0x0, 0x3, 0xF):
            ack = decode_ack(self.engine.order(encode_insert(BUY, MARKET, 1, 150, 0, 3, opcode=opcode)))
            self.assertEqual(ack, (Status.REJECT_MALFORMED, 0, 0, 3))
        self.assertEqual(insert(self.engine, BUY, 150, quantity=0).status, Status.REJECT_MALFORMED)
        self.assertEqual(register(self.engine, FREE_ENTRIES), STORE_ENTRIES)

    def test_check_order(self):
        self.assertEqual(insert(self.engine, BUY, 5000, quantity=0).status, Status.REJECT_MALFORMED)
        for index in range(STORE_ENTRIES):
            insert(self.engine, SELL, index % 90)
        self.assertEqual(insert(self.engine, BUY, 5000).status, Status.REJECT_WINDOW)
        self.assertEqual(insert(self.engine, BUY, 50).status, Status.REJECT_FULL)

    def test_reserved_ack_bits(self):
        for word in (self.engine.insert(encode_insert(BUY, LIMIT, 7, 130, -1, MASK32)),
                     self.engine.cancel(encode_cancel(0x3FF, 0xFFFF, MASK32)),
                     self.engine.order(encode_insert(BUY, MARKET, 0, 130, 0, MASK32))):
            self.assertEqual((word >> 58) & 3, 0)


# ----------------------------------------------------------------------------
# Tags and handles
# ----------------------------------------------------------------------------

class TagTest(unittest.TestCase):
    def test_counting(self):
        engine = Engine()
        engine.print_(100)
        tags = [insert(engine, BUY, 200 + index).tag for index in range(5)]
        self.assertEqual(tags, [0, 1, 2, 3, 4])

        self.assertEqual(insert(engine, BUY, 90).status, Status.REJECT_CROSSED)
        self.assertEqual(insert(engine, BUY, 5000).status, Status.REJECT_WINDOW)
        self.assertEqual(insert(engine, BUY, 150, quantity=0).status, Status.REJECT_MALFORMED)
        cancel(engine, 0, 0)
        cancel(engine, 1, 99)
        self.assertEqual(insert(engine, SELL, 50).tag, 5)

    def test_wrap(self):
        engine = Engine()
        engine.print_(0)
        count = 0
        while count < 65536:
            for _ in range(min(1000, 65536 - count)):
                self.assertEqual(insert(engine, BUY, 10).tag, count & 0xFFFF)
                count += 1
            self.assertTrue(engine.print_(10))
            engine.print_(0)
        wrapped = insert(engine, BUY, 10)
        self.assertEqual(wrapped.tag, 0)
        self.assertEqual(cancel(engine, wrapped.handle, 0).status, Status.CANCELLED)

    def test_stale_cancel_after_reuse(self):
        engine = Engine()
        engine.print_(100)
        first = insert(engine, BUY, 105)
        self.assertEqual([e.handle for e in elections(engine.print_(105))], [first.handle])
        engine.print_(100)

        for _ in range(STORE_ENTRIES):
            reused = insert(engine, BUY, 110)
            self.assertEqual(reused.status, Status.INSERTED)
            if reused.handle == first.handle:
                break
        self.assertEqual(reused.handle, first.handle)
        self.assertNotEqual(reused.tag, first.tag)

        self.assertEqual(cancel(engine, first.handle, first.tag).status, Status.NOT_FOUND)
        elected = elections(engine.print_(110))
        self.assertIn((reused.handle, reused.tag), [(e.handle, e.tag) for e in elected])

    def test_handles_never_shared(self):
        engine = Engine(auto_reclaim=False)
        generator = random.Random(7)
        engine.print_(500)
        live = {}
        cancelled = {}
        waits = 0
        fulls = 0
        for _ in range(6000):
            choice = generator.random()
            if choice < 0.62:
                side = generator.choice((BUY, SELL))
                price = generator.randint(501, 700) if side == BUY else generator.randint(300, 499)
                waiting = register(engine, FREE_ENTRIES) == 0 and register(engine, TOMBSTONES) > 0
                waits += waiting
                ack = insert(engine, side, price)
                if ack.status == Status.REJECT_FULL:
                    fulls += 1
                    self.assertEqual(len(live), STORE_ENTRIES)
                    continue
                self.assertEqual(ack.status, Status.INSERTED)
                self.assertNotIn(ack.handle, live)

                # a cancelled entry comes back only through a reclaim after its cancel
                if ack.handle in cancelled:
                    self.assertLess(cancelled.pop(ack.handle)[2], waits)
                live[ack.handle] = (ack.tag, side, price)
            elif choice < 0.9 and live:
                handle = generator.choice(sorted(live))
                tag, side, price = live.pop(handle)
                self.assertEqual(cancel(engine, handle, tag).status, Status.CANCELLED)
                cancelled[handle] = (side, price, waits)
            elif choice < 0.903:
                engine.reclaim()
                cancelled.clear()
            else:
                trade = generator.randint(480, 520)

                def crossed(side, price):
                    return price <= trade if side == BUY else price >= trade

                expected = sorted(handle for handle, (_, side, price) in live.items() if crossed(side, price))
                got = sorted(e.handle for e in elections(engine.print_(trade)))
                self.assertEqual(got, expected)
                for handle in expected:
                    del live[handle]
                cancelled = {h: value for h, value in cancelled.items() if not crossed(value[0], value[1])}
                engine.print_(500)
            check_conservation(self, engine)
        self.assertGreater(waits, 0)
        self.assertGreater(fulls, 0)


# ----------------------------------------------------------------------------
# Price and time priority
# ----------------------------------------------------------------------------

class PriorityTest(unittest.TestCase):
    def test_buy(self):
        engine = Engine()
        engine.print_(100)
        order = [(110, 1), (105, 2), (107, 3), (105, 4), (110, 5), (105, 6)]
        for price, quantity in order:
            insert(engine, BUY, price, quantity)
        elected = elections(engine.print_(120))
        self.assertEqual([(e.stop_price, e.quantity) for e in elected],
                         [(105, 2), (105, 4), (105, 6), (107, 3), (110, 1), (110, 5)])
        self.assertEqual([e.sequence for e in elected], list(range(6)))

    def test_sell(self):
        engine = Engine()
        engine.print_(100)
        order = [(90, 1), (95, 2), (93, 3), (95, 4), (90, 5), (93, 6)]
        for price, quantity in order:
            insert(engine, SELL, price, quantity)
        elected = elections(engine.print_(80))
        self.assertEqual([(e.stop_price, e.quantity) for e in elected],
                         [(95, 2), (95, 4), (93, 3), (93, 6), (90, 1), (90, 5)])

    def test_partial_cross(self):
        engine = Engine()
        engine.print_(100)
        for price in (101, 102, 103, 104):
            insert(engine, BUY, price)
        self.assertEqual([e.stop_price for e in elections(engine.print_(102))], [101, 102])
        self.assertEqual([e.stop_price for e in elections(engine.print_(104))], [103, 104])

    def test_both_sides_level_order(self):
        for sell_first in (False, True):
            engine = Engine(sell_first=sell_first)
            for side, price in ((BUY, 450), (SELL, 460), (BUY, 440), (SELL, 470), (BUY, 440), (SELL, 470), (BUY, 500)):
                insert(engine, side, price)
            elected = [(e.side, e.stop_price) for e in elections(engine.print_(455))]
            buys = [(BUY, 440), (BUY, 440), (BUY, 450)]
            sells = [(SELL, 470), (SELL, 470), (SELL, 460)]
            self.assertEqual(elected, sells + buys if sell_first else buys + sells)

    def test_election_fields(self):
        engine = Engine()
        self.assertFalse(engine.write(WINDOW_BASE, 0xFFFF_FC00))
        engine.print_(0xFFFF_FC00)
        ack = insert(engine, BUY, 0xFFFF_FFF0, quantity=0xFFFFF, kind=LIMIT, offset=0x7FFF)
        market = insert(engine, BUY, 0xFFFF_FFF0, quantity=3, kind=MARKET, offset=-20)
        first, second = elections(engine.print_(0xFFFF_FFFF))
        self.assertEqual(first, (BUY, LIMIT, ack.handle, 0xFFFFF, 0xFFFF_FFF0, 0x7FEF, ack.tag, 0))
        self.assertEqual(second, (BUY, MARKET, market.handle, 3, 0xFFFF_FFF0, 0xFFFF_FFDC, market.tag, 1))


# ----------------------------------------------------------------------------
# Window edges and watermarks
# ----------------------------------------------------------------------------

BASE = 10_000
TOP = BASE + WINDOW_TICKS - 1


class WindowTest(unittest.TestCase):
    def setUp(self):
        self.engine = Engine()
        self.assertFalse(self.engine.write(WINDOW_BASE, BASE))

    def test_default_window(self):
        self.assertEqual(WINDOW_TICKS, 1024)
        self.assertEqual(self.engine.window_ticks, WINDOW_TICKS)
        self.assertEqual(register(self.engine, ID) & 0xFFFF, WINDOW_TICKS)

    def test_before_first_print(self):
        self.assertEqual(insert(self.engine, BUY, BASE).status, Status.INSERTED)
        self.assertEqual(insert(self.engine, SELL, TOP).status, Status.INSERTED)
        self.assertEqual(self.engine.marks, [-1, WINDOW_TICKS])

    def test_print_above_window(self):
        edge = insert(self.engine, SELL, TOP)
        low = insert(self.engine, BUY, BASE)
        high = insert(self.engine, BUY, TOP)
        elected = elections(self.engine.print_(TOP + 77))
        self.assertEqual([e.handle for e in elected], [low.handle, high.handle])
        self.assertEqual(list(self.engine.ladders[SELL]), [WINDOW_TICKS - 1])
        self.assertIsNotNone(self.engine.store[edge.handle])
        self.assertEqual(insert(self.engine, BUY, TOP).status, Status.REJECT_CROSSED)

    def test_print_below_window(self):
        edge = insert(self.engine, BUY, BASE)
        low = insert(self.engine, SELL, BASE)
        high = insert(self.engine, SELL, TOP)
        elected = elections(self.engine.print_(BASE - 1_000))
        self.assertEqual([e.handle for e in elected], [high.handle, low.handle])
        self.assertIsNotNone(self.engine.store[edge.handle])
        self.assertEqual(insert(self.engine, SELL, BASE).status, Status.REJECT_CROSSED)

    def test_edge_levels(self):
        self.engine.print_(BASE + WINDOW_TICKS // 2)
        top = insert(self.engine, BUY, TOP)
        bottom = insert(self.engine, SELL, BASE)
        self.assertEqual(self.engine.print_(TOP - 1), [])
        self.assertEqual([e.handle for e in elections(self.engine.print_(TOP))], [top.handle])
        self.assertEqual(self.engine.print_(BASE + 1), [])
        self.assertEqual([e.handle for e in elections(self.engine.print_(BASE))], [bottom.handle])

    def test_top_of_price_range(self):
        engine = Engine()
        insert(engine, BUY, 5)
        self.assertEqual(len(engine.print_(0xFFFF_FFFF)), 1)
        self.assertEqual(engine.marks, [WINDOW_TICKS, WINDOW_TICKS])


class WindowEdgeTest(unittest.TestCase):
    def setUp(self):
        self.engine = Engine()
        self.assertFalse(self.engine.write(WINDOW_BASE, BASE))

    def test_sentinels(self):
        self.assertEqual(self.engine.level_of(BASE - 1), -1)
        self.assertEqual(self.engine.level_of(BASE), 0)
        self.assertEqual(self.engine.level_of(TOP), WINDOW_TICKS - 1)
        self.assertEqual(self.engine.level_of(TOP + 1), WINDOW_TICKS)

    def test_inserts_one_beyond_each_edge(self):
        for side in (BUY, SELL):
            self.assertEqual(insert(self.engine, side, BASE - 1).status, Status.REJECT_WINDOW)
            self.assertEqual(insert(self.engine, side, TOP + 1).status, Status.REJECT_WINDOW)
            self.assertEqual(insert(self.engine, side, BASE).status, Status.INSERTED)
            self.assertEqual(insert(self.engine, side, TOP).status, Status.INSERTED)

    def test_print_one_above_window(self):
        self.engine.print_(BASE + WINDOW_TICKS // 2)
        first = insert(self.engine, BUY, TOP)
        second = insert(self.engine, BUY, TOP, kind=LIMIT, offset=-3)
        bottom = insert(self.engine, SELL, BASE)
        elected = elections(self.engine.print_(TOP + 1))
        self.assertEqual([e.handle for e in elected], [first.handle, second.handle])
        self.assertEqual(self.engine.marks, [WINDOW_TICKS, WINDOW_TICKS])
        self.assertIsNotNone(self.engine.store[bottom.handle])

        # The market is above the window, so a sell stop at the top level rests.
        self.assertEqual(insert(self.engine, BUY, TOP).status, Status.REJECT_CROSSED)
        sell = insert(self.engine, SELL, TOP)
        self.assertEqual(sell.status, Status.INSERTED)
        self.assertEqual([e.handle for e in elections(self.engine.print_(TOP))], [sell.handle])

    def test_print_one_below_window(self):
        self.engine.print_(BASE + WINDOW_TICKS // 2)
        first = insert(self.engine, SELL, BASE)
        second = insert(self.engine, SELL, BASE, kind=LIMIT, offset=4)
        top = insert(self.engine, BUY, TOP)
        self.assertEqual(self.engine.print_(BASE + 1), [])
        elected = elections(self.engine.print_(BASE - 1))
        self.assertEqual([e.handle for e in elected], [first.handle, second.handle])
        self.assertEqual(self.engine.marks, [-1, -1])
        self.assertIsNotNone(self.engine.store[top.handle])

        # The market is below the window, so a buy stop at level 0 rests.
        self.assertEqual(insert(self.engine, SELL, BASE).status, Status.REJECT_CROSSED)
        buy = insert(self.engine, BUY, BASE)
        self.assertEqual(buy.status, Status.INSERTED)
        self.assertEqual([e.handle for e in elections(self.engine.print_(BASE))], [buy.handle])

    def test_other_window_sizes(self):
        for window in (768, 1280):
            with self.subTest(window=window):
                engine = Engine(window_ticks=window)
                self.assertFalse(engine.write(WINDOW_BASE, BASE))
                self.assertEqual(register(engine, ID) & 0xFFFF, window)
                self.assertEqual(insert(engine, BUY, BASE + window).status, Status.REJECT_WINDOW)
                top = insert(engine, BUY, BASE + window - 1)
                self.assertEqual(engine.print_(BASE + window - 2), [])
                self.assertEqual([e.handle for e in elections(engine.print_(BASE + window))], [top.handle])


class WatermarkTest(unittest.TestCase):
    def test_buy_rise_and_fall(self):
        engine = Engine()
        engine.print_(100)
        insert(engine, BUY, 105)
        insert(engine, BUY, 110)
        self.assertEqual([e.stop_price for e in elections(engine.print_(106))], [105])
        engine.print_(95)
        self.assertEqual(insert(engine, BUY, 104).status, Status.INSERTED)
        self.assertEqual(insert(engine, BUY, 95).status, Status.REJECT_CROSSED)

    def test_sell_fall_and_rise(self):
        engine = Engine()
        engine.print_(100)
        insert(engine, SELL, 95)
        insert(engine, SELL, 90)
        self.assertEqual([e.stop_price for e in elections(engine.print_(94))], [95])
        engine.print_(105)
        self.assertEqual(insert(engine, SELL, 96).status, Status.INSERTED)
        self.assertEqual(insert(engine, SELL, 105).status, Status.REJECT_CROSSED)

    def test_held_while_pending(self):
        engine = Engine()
        engine.write(ELECT_LIMIT, 1)
        engine.print_(100)
        insert(engine, BUY, 105)
        insert(engine, BUY, 105)
        self.assertEqual(len(engine.print_(108)), 1)
        self.assertTrue(engine.mt_halt)
        engine.print_(101)
        self.assertEqual(insert(engine, BUY, 107).status, Status.REJECT_CROSSED)
        self.assertEqual(insert(engine, BUY, 109).status, Status.INSERTED)
        self.assertEqual(insert(engine, SELL, 100).status, Status.INSERTED)
        self.assertEqual(len(engine.halt_clear()), 1)
        self.assertEqual(insert(engine, BUY, 102).status, Status.INSERTED)


# ----------------------------------------------------------------------------
# Order store and reclaim
# ----------------------------------------------------------------------------

class StoreTest(unittest.TestCase):
    def cancel_and_replace(self, engine):
        engine.print_(100)
        live = insert(engine, BUY, 150)
        for _ in range(1100):
            fresh = insert(engine, BUY, 150)
            self.assertEqual(fresh.status, Status.INSERTED)
            self.assertEqual(cancel(engine, live.handle, live.tag).status, Status.CANCELLED)
            live = fresh
        check_conservation(self, engine)
        others = [insert(engine, BUY, 160 + index) for index in range(3)]
        self.assertTrue(all(ack.status == Status.INSERTED for ack in others))
        elected = elections(engine.print_(150))
        self.assertEqual([(e.handle, e.tag) for e in elected], [(live.handle, live.tag)])
        check_conservation(self, engine)

    def test_cancel_and_replace(self):
        self.cancel_and_replace(Engine())

    def test_cancel_and_replace_deferred_reclaim(self):
        self.cancel_and_replace(Engine(auto_reclaim=False))

    def test_full_without_tombstones(self):
        engine = Engine()
        engine.print_(100)
        acks = [insert(engine, SELL, 50) for _ in range(STORE_ENTRIES)]
        self.assertEqual(len({ack.handle for ack in acks}), STORE_ENTRIES)
        self.assertEqual(insert(engine, SELL, 60).status, Status.REJECT_FULL)
        self.assertEqual(register(engine, FREE_ENTRIES), 0)
        self.assertEqual(register(engine, TOMBSTONES), 0)

        cancel(engine, acks[500].handle, acks[500].tag)
        ack = insert(engine, SELL, 60)
        self.assertEqual(ack, (Status.INSERTED, acks[500].handle, STORE_ENTRIES, 0))

    def test_full_with_tombstones(self):
        engine = Engine(auto_reclaim=False)
        engine.print_(100)
        acks = [insert(engine, SELL, 50 + index % 7) for index in range(STORE_ENTRIES)]
        for ack in acks[:10]:
            cancel(engine, ack.handle, ack.tag)
        self.assertEqual(register(engine, TOMBSTONES), 10)
        self.assertEqual(register(engine, FREE_ENTRIES), 0)

        fresh = insert(engine, SELL, 40)
        self.assertEqual(fresh.status, Status.INSERTED)
        self.assertIn(fresh.handle, {ack.handle for ack in acks[:10]})
        self.assertLess(register(engine, TOMBSTONES), 10)
        check_conservation(self, engine)

        engine.reclaim()
        self.assertEqual(register(engine, TOMBSTONES), 0)
        while register(engine, FREE_ENTRIES):
            insert(engine, SELL, 40)
        self.assertEqual(insert(engine, SELL, 40).status, Status.REJECT_FULL)

    def test_full_while_halted(self):
        for auto_reclaim in (True, False):
            engine = Engine(auto_reclaim=auto_reclaim)
            engine.write(ELECT_LIMIT, 1)
            engine.print_(100)
            insert(engine, BUY, 105)
            insert(engine, BUY, 105)
            engine.print_(105)
            self.assertTrue(engine.halted)
            for index in range(STORE_ENTRIES + 200):
                ack = insert(engine, SELL, 50 + index % 40)
                self.assertEqual(ack.status, Status.INSERTED)
                self.assertEqual(cancel(engine, ack.handle, ack.tag).status, Status.CANCELLED)
            check_conservation(self, engine)
            self.assertEqual(len(engine.halt_clear()), 1)

    def test_tombstone_freed_by_walk(self):
        engine = Engine(auto_reclaim=False)
        engine.print_(100)
        first = insert(engine, BUY, 120)
        second = insert(engine, BUY, 120)
        cancel(engine, first.handle, first.tag)
        self.assertEqual(register(engine, TOMBSTONES), 1)
        self.assertEqual(register(engine, FREE_ENTRIES), STORE_ENTRIES - 2)
        self.assertEqual([e.handle for e in elections(engine.print_(130))], [second.handle])
        self.assertEqual(register(engine, TOMBSTONES), 0)
        self.assertEqual(register(engine, FREE_ENTRIES), STORE_ENTRIES)

    def test_immediate_reclaim(self):
        engine = Engine()
        engine.print_(100)
        ack = insert(engine, BUY, 120)
        cancel(engine, ack.handle, ack.tag)
        self.assertEqual(register(engine, TOMBSTONES), 0)
        self.assertEqual(register(engine, FREE_ENTRIES), STORE_ENTRIES)
        self.assertTrue(register(engine, STATUS) & STATUS_BUY_EMPTY)


# ----------------------------------------------------------------------------
# Cascades and halts
# ----------------------------------------------------------------------------

class CascadeTest(unittest.TestCase):
    def rest(self, engine, count, price=105, side=BUY):
        return [insert(engine, side, price, quantity=index + 1) for index in range(count)]

    def test_count_halt(self):
        engine = Engine()
        engine.write(ELECT_LIMIT, 8)
        engine.print_(100)
        acks = self.rest(engine, 100)
        elected = elections(engine.print_(105))
        self.assertEqual([e.handle for e in elected], [ack.handle for ack in acks[:8]])
        self.assertTrue(engine.mt_halt)
        status = register(engine, STATUS)
        self.assertEqual(status & 0xF, STATUS_HALTED | STATUS_COUNT_HALT | STATUS_CASCADE_OPEN)
        self.assertEqual(register(engine, CASCADE_ELECTIONS), 8)
        self.assertEqual(engine.print_(110), [])
        self.assertEqual(register(engine, FREE_ENTRIES), STORE_ENTRIES - 92)

    def test_count_halt_on_last_stop(self):
        engine = Engine()
        engine.write(ELECT_LIMIT, 3)
        engine.print_(100)
        self.rest(engine, 3)
        self.assertEqual(len(engine.print_(105)), 3)
        self.assertTrue(engine.halted)
        self.assertEqual(engine.halt_clear(), [])
        self.assertEqual(register(engine, STATUS) & 0xF, 0)

    def test_band_halt(self):
        engine = Engine()
        engine.write(BAND_TICKS, 5)
        engine.print_(100)
        insert(engine, BUY, 101)
        insert(engine, BUY, 104)
        insert(engine, BUY, 106)
        self.assertEqual(len(engine.print_(101)), 1)
        self.assertEqual(len(engine.print_(105)), 1)
        self.assertFalse(engine.halted)
        self.assertEqual(engine.print_(107), [])
        self.assertEqual(register(engine, STATUS) & 0x7, STATUS_HALTED | STATUS_BAND_HALT)
        self.assertEqual([e.stop_price for e in elections(engine.halt_clear())], [106])
        self.assertFalse(engine.halted)

    def test_band_below_reference(self):
        engine = Engine()
        engine.write(BAND_TICKS, 3)
        engine.print_(100)
        insert(engine, SELL, 98)
        engine.print_(98)
        engine.print_(95)
        self.assertFalse(engine.halted)
        engine.print_(94)
        self.assertTrue(engine.halted)

    def test_clear_opens_new_cascade(self):
        engine = Engine()
        engine.write(ELECT_LIMIT, 8)
        engine.print_(100)
        self.rest(engine, 100)
        total = len(engine.print_(105))
        clears = 0
        while engine.halted:
            self.assertFalse(engine.write(HALT_CLEAR, 1))
            clears += 1
            batch = engine.election_log[total:]
            total = len(engine.election_log)
            self.assertLessEqual(len(batch), 8)
            self.assertEqual(register(engine, CASCADE_ELECTIONS), len(batch))
            self.assertTrue(register(engine, STATUS) & STATUS_CASCADE_OPEN)
        self.assertEqual((total, clears), (100, 12))
        self.assertEqual(register(engine, CASCADE_ELECTIONS), 4)

    def test_clear_reference_is_last_print(self):
        engine = Engine()
        engine.write(ELECT_LIMIT, 8)
        engine.write(BAND_TICKS, 5)
        engine.print_(100)
        self.rest(engine, 20)
        insert(engine, BUY, 109)
        self.assertEqual(len(engine.print_(105)), 8)
        engine.print_(103)
        self.assertEqual(len(engine.halt_clear()), 8)
        self.assertEqual(engine.cascade_reference, 103)
        self.assertEqual(len(engine.halt_clear()), 4)
        self.assertFalse(engine.halted)
        self.assertEqual(engine.print_(109), [])
        self.assertEqual(register(engine, STATUS) & 0x7, STATUS_HALTED | STATUS_BAND_HALT)

    def test_clear_while_running_keeps_reference(self):
        engine = Engine()
        engine.write(BAND_TICKS, 5)
        engine.print_(100)
        insert(engine, BUY, 101)
        insert(engine, BUY, 104)
        self.assertEqual(len(engine.print_(101)), 1)
        self.assertEqual(engine.halt_clear(), [])
        self.assertTrue(register(engine, STATUS) & STATUS_CASCADE_OPEN)
        self.assertEqual(engine.cascade_reference, 101)
        self.assertEqual(len(engine.print_(104)), 1)
        self.assertFalse(engine.halted)
        engine.print_(107)
        self.assertEqual(register(engine, STATUS) & 0x7, STATUS_HALTED | STATUS_BAND_HALT)

    def test_clear_while_running_keeps_count(self):
        engine = Engine()
        engine.write(ELECT_LIMIT, 5)
        engine.print_(100)
        self.rest(engine, 3)
        insert(engine, BUY, 106)
        insert(engine, BUY, 106)
        insert(engine, BUY, 106)
        self.assertEqual(len(engine.print_(105)), 3)
        self.assertFalse(engine.halted)
        self.assertEqual(engine.halt_clear(), [])
        self.assertEqual(register(engine, CASCADE_ELECTIONS), 3)
        self.assertEqual(len(engine.print_(106)), 2)
        self.assertEqual(register(engine, STATUS) & 0x7, STATUS_HALTED | STATUS_COUNT_HALT)
        self.assertEqual(register(engine, CASCADE_ELECTIONS), 5)

    def test_clear_while_running_keeps_quiet_time(self):
        engine = Engine()
        engine.write(QUIET_CYCLES, 10)
        engine.print_(100)
        self.rest(engine, 1)
        self.assertEqual(len(engine.print_(105)), 1)
        engine.idle(6)
        self.assertFalse(engine.write(HALT_CLEAR, 1))
        self.assertTrue(register(engine, STATUS) & STATUS_CASCADE_OPEN)
        engine.idle(4)
        self.assertFalse(register(engine, STATUS) & STATUS_CASCADE_OPEN)

    def test_quiet_close(self):
        engine = Engine()
        engine.write(QUIET_CYCLES, 40)
        engine.print_(100)
        insert(engine, BUY, 101)
        insert(engine, BUY, 102)
        engine.print_(101)
        self.assertTrue(register(engine, STATUS) & STATUS_CASCADE_OPEN)
        engine.idle(39)
        engine.print_(90)
        engine.idle(0)
        self.assertTrue(register(engine, STATUS) & STATUS_CASCADE_OPEN)
        engine.idle(1)
        self.assertFalse(register(engine, STATUS) & STATUS_CASCADE_OPEN)
        self.assertEqual(register(engine, CASCADE_ELECTIONS), 1)
        engine.print_(102)
        self.assertEqual(engine.cascade_reference, 102)

    def test_matcher_count_halt(self):
        engine = Engine()
        engine.write(ELECT_LIMIT, 50)
        engine.print_(100)
        for price in range(101, 301):
            insert(engine, BUY, price)
        elected = elections(run_matcher(engine, 101, round_trip=16))
        self.assertEqual(len(elected), 50)
        self.assertEqual([e.stop_price for e in elected], list(range(101, 151)))
        self.assertTrue(register(engine, STATUS) & STATUS_COUNT_HALT)

    def test_matcher_band_halt(self):
        engine = Engine()
        engine.write(BAND_TICKS, 20)
        engine.print_(100)
        for price in range(101, 301):
            insert(engine, BUY, price)
        elected = elections(run_matcher(engine, 101, round_trip=16))
        self.assertEqual([e.stop_price for e in elected], list(range(101, 122)))
        self.assertTrue(register(engine, STATUS) & STATUS_BAND_HALT)
        self.assertEqual(engine.pending_levels(BUY), [122])

    def test_matcher_slower_than_quiet_time(self):
        engine = Engine()
        engine.write(ELECT_LIMIT, 50)
        engine.print_(100)
        for price in range(101, 201):
            insert(engine, BUY, price)
        elected = run_matcher(engine, 101, round_trip=100)
        self.assertEqual(len(elected), 100)
        self.assertFalse(engine.halted)


# ----------------------------------------------------------------------------
# Window base
# ----------------------------------------------------------------------------

class WindowBaseTest(unittest.TestCase):
    def test_refused_with_stops(self):
        engine = Engine(auto_reclaim=False)
        ack = insert(engine, BUY, 500)
        self.assertTrue(engine.write(WINDOW_BASE, 300))
        self.assertEqual(register(engine, WINDOW_BASE), 0)
        cancel(engine, ack.handle, ack.tag)
        self.assertTrue(engine.write(WINDOW_BASE, 300))
        engine.reclaim()
        self.assertFalse(engine.write(WINDOW_BASE, 300))
        self.assertEqual(register(engine, WINDOW_BASE), 300)

    def test_refused_while_halted_pending(self):
        engine = Engine()
        engine.write(ELECT_LIMIT, 1)
        engine.print_(100)
        insert(engine, SELL, 90)
        insert(engine, SELL, 90)
        engine.print_(80)
        self.assertTrue(engine.write(WINDOW_BASE, 1000))
        engine.halt_clear()
        self.assertFalse(engine.write(WINDOW_BASE, 1000))

    def test_recomputes_watermarks(self):
        engine = Engine()
        engine.write(WINDOW_BASE, 1000)
        engine.print_(2100)
        self.assertEqual(engine.marks, [WINDOW_TICKS, WINDOW_TICKS])
        self.assertFalse(engine.write(WINDOW_BASE, 1600))
        self.assertEqual(engine.marks, [500, 500])
        self.assertEqual(insert(engine, BUY, 2200).status, Status.INSERTED)
        self.assertEqual(insert(engine, SELL, 2300).status, Status.REJECT_CROSSED)
        self.assertEqual(insert(engine, SELL, 2000).status, Status.INSERTED)
        self.assertEqual(register(engine, LAST_PRINT), 2100)

    def test_before_first_print(self):
        engine = Engine()
        self.assertFalse(engine.write(WINDOW_BASE, 100))
        self.assertEqual(insert(engine, SELL, 900).status, Status.INSERTED)
        self.assertEqual(insert(engine, BUY, 100).status, Status.INSERTED)


# ----------------------------------------------------------------------------
# Registers, messages and reset
# ----------------------------------------------------------------------------

class RegisterTest(unittest.TestCase):
    def test_reset_values(self):
        engine = Engine()
        expected = {
            ID: 0x5354 << 16 | WINDOW_TICKS, WINDOW_BASE: 0, BAND_TICKS: 0, ELECT_LIMIT: 0, QUIET_CYCLES: 64,
            STATUS: STATUS_BUY_EMPTY | STATUS_SELL_EMPTY, HALT_CLEAR: 0, FREE_ENTRIES: 1024,
            TOMBSTONES: 0, LAST_PRINT: 0, CASCADE_ELECTIONS: 0,
        }
        for address, value in expected.items():
            self.assertEqual(engine.read(address), (value, False), hex(address))

    def test_errors(self):
        engine = Engine()
        for address in (0x002, 0x02C, 0xFFC):
            self.assertEqual(engine.read(address), (0, True))
            self.assertTrue(engine.write(address, 1))
        for address in (ID, STATUS, FREE_ENTRIES, TOMBSTONES, LAST_PRINT, CASCADE_ELECTIONS):
            before = engine.read(address)
            self.assertTrue(engine.write(address, 0x1234))
            self.assertEqual(engine.read(address), before)

    def test_field_widths(self):
        engine = Engine()
        for address in (BAND_TICKS, ELECT_LIMIT, QUIET_CYCLES):
            self.assertFalse(engine.write(address, 0xABCD_1234))
            self.assertEqual(register(engine, address), 0x1234)
        self.assertFalse(engine.write(WINDOW_BASE, 0xABCD_1234))
        self.assertEqual(register(engine, WINDOW_BASE), 0xABCD_1234)
        self.assertFalse(engine.write(HALT_CLEAR, 1))
        self.assertEqual(register(engine, HALT_CLEAR), 0)

    def test_last_print_and_reset(self):
        engine = Engine()
        engine.write(QUIET_CYCLES, 9)
        engine.print_(123)
        insert(engine, BUY, 200)
        self.assertEqual(register(engine, LAST_PRINT), 123)
        engine.print_(250)
        engine.reset()
        self.assertEqual(register(engine, QUIET_CYCLES), 64)
        self.assertEqual(register(engine, FREE_ENTRIES), 1024)
        self.assertEqual(insert(engine, SELL, 900).tag, 0)
        insert(engine, BUY, 10)
        self.assertEqual(decode_election(engine.print_(10)[0]).sequence, 0)


class MessageTest(unittest.TestCase):
    def test_order(self):
        word = encode_insert(SELL, LIMIT, 0xABCDE, 0x8000_0001, -2, 0xDEAD_BEEF)
        self.assertEqual(word >> 124, 1)
        self.assertEqual((word >> 123) & 1, 1)
        self.assertEqual((word >> 48) & 0xFFFF, 0xFFFE)
        message = decode_order(word)
        self.assertEqual((message.side, message.kind, message.quantity, message.stop_price, message.limit_offset,
                          message.client_ref), (SELL, LIMIT, 0xABCDE, 0x8000_0001, -2, 0xDEAD_BEEF))
        message = decode_order(encode_cancel(0x2AB, 0x1357, 42))
        self.assertEqual((message.opcode, message.handle, message.tag, message.client_ref), (2, 0x2AB, 0x1357, 42))

    def test_ack(self):
        word = encode_ack(Status.NOT_FOUND, 0x3FF, 0xFFFF, 0x1234_5678)
        self.assertEqual(word, 0x53FF_FFFF_1234_5678)
        self.assertEqual(decode_ack(word), (Status.NOT_FOUND, 0x3FF, 0xFFFF, 0x1234_5678))

    def test_print(self):
        word = encode_print(0x1234_5678, 0x9ABC_DEF0)
        self.assertEqual(word, 0x1234_5678_9ABC_DEF0)
        self.assertEqual(decode_print(word), (0x1234_5678, 0x9ABC_DEF0))
        engine = Engine()
        engine.print_message(word)
        self.assertEqual(register(engine, LAST_PRINT), 0x1234_5678)

    def test_election(self):
        word = encode_election(SELL, MARKET, 0x155, 0x12345, 0xCAFE_F00D, 0x0BAD_F00D, 0xBEEF, 0x7FFF)
        self.assertEqual(word >> 127, 1)
        self.assertEqual((word >> 116) & 0x3FF, 0x155)
        self.assertEqual(decode_election(word), (SELL, MARKET, 0x155, 0x12345, 0xCAFE_F00D, 0x0BAD_F00D, 0xBEEF, 0x7FFF))


if __name__ == "__main__":
    unittest.main()
