#!/usr/bin/env python3
# Reference model directed checks

import argparse
import glob
import os
import sys

import harderwijk_model as hm

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    print("    %-66s %s" % (name, "ok" if condition else "FAILED " + str(detail)))


def section(title):
    print("  " + title)


# independent references, written without the model's functions

def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def ais_by_counting(offset0, frame0, cells):
    """Hole payload of the cell that starts 'cells' cells after sequence 0, counted byte by byte."""
    data = []
    for k in range(128):
        position = offset0 + 128 * cells + k
        offset = position % 15296
        frame = (frame0 + position // 15296) % 256
        overhead = [0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28, frame, 0, 0, 0, 0, 0, 0, 0]
        data.append(overhead[offset] if offset < 14 else 0xFF)
    return bytes(data)


# traffic helpers

def full_rate(model, flow, lane, first, count, skew=40, lost_a=(), lost_b=(), start=0):
    for k in range(count):
        seq = (first + k) % 65536
        model.add_copy(hm.make_copy(start + 17 * k + 16, "a", lane, flow, seq, good=seq not in lost_a))
        model.add_copy(hm.make_copy(start + 17 * k + 16 + skew, "b", lane, flow, seq, good=seq not in lost_b))


def releases(model, flow, stream=0):
    return [r for r in model.stream(stream) if r.flow == flow]


def in_order(items, first):
    return [r.seq for r in items] == [(first + k) % 65536 for k in range(len(items))]


def holes_of(items):
    return [r.seq for r in items if r.hole]


def judge_in_order(model, copies):
    """Judge copies at their arrival times with the engines held."""
    for copy in sorted(copies, key=lambda c: c.arrival):
        model.slices[copy.lane // hm.LANES].judge(copy, copy.arrival)


def run_engine(one, time):
    """Let one slice's engine run from time until it has nothing left to do."""
    while True:
        due = one.engine_time(time)
        if due is None:
            return time
        time = max(time, due)
        one.engine_step(time)
        one.close_progress()
        if one.engine_time(time) != time:
            time += 1


# checks

def check_ais_and_header():
    section("egress format: AIS pattern, CRC, header and byte order")
    payload = hm.ais_payload(0, 5, 0)
    check("cell at frame offset 0 starts with FAS, MFAS 5, seven zeros",
          payload[:14] == bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28, 5, 0, 0, 0, 0, 0, 0, 0]), payload[:14].hex())
    check("rest of that cell is 0xFF", payload[14:] == b"\xff" * 114)
    payload = hm.ais_payload(15200, 9, 0)
    check("cell holding a frame start carries the next frame's MFAS",
          payload[96:110] == bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28, 10, 0, 0, 0, 0, 0, 0, 0])
          and payload[:96] == b"\xff" * 96 and payload[110:] == b"\xff" * 18, payload[94:112].hex())
    payload = hm.ais_payload(5, 200, 0)
    check("cell at offset 5 carries overhead bytes 5 to 13",
          payload[:9] == bytes([0x28, 200, 0, 0, 0, 0, 0, 0, 0]) and payload[9:] == b"\xff" * 119, payload[:10].hex())
    payload = hm.ais_payload(14, 0, 0)
    check("cell at offset 14 is all 0xFF", payload == b"\xff" * 128)
    for offset0, frame0, seq in ((0, 0, 1), (15168, 255, 0), (1234, 77, 4000), (9, 3, 119)):
        check("AIS at offset0 %d frame0 %d seq %d equals byte counting" % (offset0, frame0, seq),
              hm.ais_payload(offset0, frame0, seq) == ais_by_counting(offset0, frame0, seq))

    model = hm.HarderwijkModel()
    full_rate(model, 9, 0, 100, 3, lost_a=(101,), lost_b=(101,))
    full_rate(model, 9, 0, 103, 1, start=3 * 17)
    model.run()
    items = releases(model, 9)
    check("hole then data released for a lost cell", [r.hole for r in items] == [False, True, False, False])
    for r in items:
        crc = crc32_bitwise(r.payload)
        expected = (9 << 48) | (r.seq << 32) | crc
        if r.header != expected:
            check("header of seq %d" % r.seq, False, "%016x != %016x" % (r.header, expected))
            break
    else:
        check("header is flow [57:48], seq [47:32], regenerated CRC-32 [31:0]", True)
    data = items[0]
    check("egress word 0 bits [7:0] hold payload byte 0, word 3 [255:248] byte 127",
          data.words[0] & 0xFF == data.payload[0] and data.words[3] >> 248 == data.payload[127])
    check("egress word 1 bits [15:8] hold payload byte 33", (data.words[1] >> 8) & 0xFF == data.payload[33])


def check_r1():
    section("R1: plane b 40 cycles behind, plane a corrupts one cell of a full-rate flow")
    for delay in (282, 564, 846):
        for lost in ((150,), (150, 450)):
            model = hm.HarderwijkModel(delay)
            full_rate(model, 9, 0, 0, 600, skew=40, lost_a=lost)
            model.run()
            items = releases(model, 9)
            latest = max(r.time - (17 * r.seq + 16 + delay) for r in items)
            good = (in_order(items, 0) and len(items) == 600 and not holes_of(items)
                    and all(r.plane == "b" for r in items if r.seq in lost)
                    and latest <= 204 + 12)
            check("D %d, loss at %s: all 600 in order, lost ones from b, latest %+d" % (delay, lost, latest),
                  good, model.counters())


def check_r2():
    section("R2: a hole at each of the 17 delay residues; h + 64 leaves as data")
    for delay in range(282, 299):
        model = hm.HarderwijkModel(delay)
        full_rate(model, 9, 0, 0, 300, skew=40, lost_a=(100,), lost_b=(100,))
        model.run()
        items = releases(model, 9)
        check("D %d: hole 100 only, 164 data, 300 in order" % delay,
              in_order(items, 0) and holes_of(items) == [100] and len(items) == 300
              and not items[164].hole, holes_of(items))


def check_r3():
    section("R3: a single-bit error in each header bit of one copy")
    undetectable = []
    for bit in range(58):
        model = hm.HarderwijkModel()
        full_rate(model, 9, 0, 0, 300, skew=40)
        for copy in model.copies:
            if copy.plane == "a" and copy.seq == 150:
                if bit < 32:
                    copy.crc ^= 1 << bit
                elif bit < 48:
                    copy.seq ^= 1 << (bit - 32)
                else:
                    copy.flow ^= 1 << (bit - 48)
        model.run()
        counters = model.counters()
        items = releases(model, 9)
        intact = in_order(items, 0) and len(items) == 300 and not holes_of(items)
        if bit < 32:
            check("CRC bit %d: bad copy, 150 from plane b" % bit,
                  counters["BAD_CRC"] == 1 and intact and items[150].plane == "b")
        elif bit in (56, 57):
            check("flow bit %d: slice discard, 150 from plane b" % (bit - 48),
                  counters["SLICE_DISCARDS"] == 1 and intact and items[150].plane == "b")
        elif 38 <= bit < 48 and not 64 <= (150 ^ (1 << (bit - 32))) - 150 < 32768:
            check("sequence bit %d: window discard, 150 from plane b" % (bit - 32),
                  counters["WINDOW_DISCARDS"] == 1 and intact and items[150].plane == "b")
        elif 38 <= bit < 48:
            # A copy 64 or more ahead that no slide takes rebases over the waiting cells, so the payload of
            # 150 leaves under the wrong number behind the jump's holes.
            wrong = 150 ^ (1 << (bit - 32))
            walked = list(range(150, wrong)) if wrong - 150 <= hm.REBASE_HOLES_MAX else list(range(wrong - 12, wrong))
            wanted = list(range(150)) + walked + [wrong] + list(range(wrong + 1, 300))
            foreign = [r for r in items if r.seq == wrong and r.payload == hm.cell_payload(9, 150, "a")]
            undetectable.append(bit)
            check("sequence bit %d (undetectable): rebase over waiting cells, 150 leaves as %d after %d holes"
                  % (bit - 32, wrong, len(walked)),
                  [r.seq for r in items] == wanted and holes_of(items) == walked and len(foreign) == 1
                  and counters["REBASES"] == 1, (counters["HOLES"], counters["WINDOW_DISCARDS"]))
        else:
            foreign = [r for r in model.stream(0) if r.payload == hm.cell_payload(9, 150, "a") and
                       (r.seq != 150 or r.flow != 9)]
            undetectable.append(bit)
            check("%s bit %d (undetectable): every number of flow 9 leaves once, %d foreign" %
                  ("sequence" if bit < 48 else "flow", bit - 32 if bit < 48 else bit - 48, len(foreign)),
                  [r.seq for r in items] == list(range(300)) and len(foreign) <= 1)
    print("    undetectable header bits (payload leaves under a wrong number or flow): %d" % len(undetectable))


def check_r4():
    section("R4: core reset alone in mid-traffic, flows at random sequence numbers")
    model = hm.HarderwijkModel()
    starts = dict(list({9: 40000, 10: 12345, 11: 65500, 12: 7}.items())[:hm.LANES])
    for lane, (flow, first) in enumerate(starts.items()):
        full_rate(model, flow, lane, first, 800, skew=40)
    model.add_command(hm.Command(5000, "reset"))
    model.run()
    for flow, first in starts.items():
        items = releases(model, flow)
        after = [r for r in items if r.time > 5000]
        first_copy = min(c.arrival for c in model.copies if c.flow == flow and c.arrival >= 5000 + hm.CLEAR_CYCLES)
        # allow one release slot per lane, since the lanes are aligned
        resumed = after and after[0].time <= first_copy + hm.DELAY_RESET + 4 * hm.LANES
        check("flow %d resumes within one delay of its first copy after the clear" % flow,
              resumed and in_order(after, after[0].seq), (after[0].time - first_copy) if after else None)


def check_r7():
    section("R7: D 846, skew 204, a loss on every lane of the faster plane at once")
    model = hm.HarderwijkModel(846)
    for lane in range(hm.LANES):
        full_rate(model, 9 + lane, lane, 0, 400, skew=204, lost_a=(200,))
    model.run()
    counters = model.counters()
    peak = model.slices[0].slots_peak
    # slot 255 marks a jump and never holds a cell
    check("no discard, no overflow, every cell released, slots peak %d <= %d" % (peak, hm.JUMP_SLOT),
          counters["WINDOW_DISCARDS"] == 0 and counters["LATE_OVERFLOW"] == 0 and counters["HOLES"] == 0
          and len(model.stream(0)) == 400 * hm.LANES and peak <= hm.JUMP_SLOT, counters)


def check_r8():
    section("R8: a flow across 65,535 with a hole after the wrap")
    for offset0, frame0 in ((1234, 77), (0, 0), (15295, 255), (8896, 12)):
        model = hm.HarderwijkModel()
        model.assembler.set_phase(0, 9, offset0, frame0)
        full_rate(model, 9, 0, 65530, 20, lost_a=(3,), lost_b=(3,))
        model.run()
        hole = [r for r in releases(model, 9) if r.hole]
        expected = ais_by_counting(offset0, frame0, 65536 + 3)
        check("offset0 %d frame0 %d: hole 3 equals bytes counted from the flow's start" % (offset0, frame0),
              len(hole) == 1 and hole[0].seq == 3 and hole[0].payload == expected)


def check_r13():
    section("R13: an arrival bit without a descriptor")
    model = hm.HarderwijkModel()
    full_rate(model, 9, 0, 0, 400)
    model.add_command(hm.Command(17 * 150, "inject", 0, 9, "a", 205))
    model.run()
    items = releases(model, 9)
    holes = holes_of(items)
    check("all 400 in order, 205 a hole, 269 data, no hole after 250",
          in_order(items, 0) and len(items) == 400 and 205 in holes and not items[269].hole
          and max(holes) < 250, holes)
    check("every slot freed, late store empty (peak %d)" % model.slices[0].late_peak,
          model.slices[0].slots_used == 0 and not model.slices[0].late)
    counters = model.counters()
    print("    cells below the stray bit went late: holes %s, %d late overflows, %d window discards"
          % (holes, counters["LATE_OVERFLOW"], counters["WINDOW_DISCARDS"]))


def check_r16():
    section("R16: a slow flow with a hole, and a flow whose last cell is lost")
    model = hm.HarderwijkModel()
    for k in range(6):
        lost = k == 3
        model.add_copy(hm.make_copy(2000 * k + 16, "a", 0, 9, 100 + k, good=not lost))
        model.add_copy(hm.make_copy(2000 * k + 56, "b", 0, 9, 100 + k, good=not lost))
    for k in range(3):
        lost = k == 2
        model.add_copy(hm.make_copy(2000 * k + 16, "a", 1, 10, 500 + k, good=not lost))
        model.add_copy(hm.make_copy(2000 * k + 56, "b", 1, 10, 500 + k, good=not lost))
    model.run()
    items = releases(model, 9)
    hole = [r for r in items if r.hole]
    check("hole 103 leaves at 104's deadline less 16",
          len(hole) == 1 and hole[0].seq == 103 and hole[0].time == 2000 * 4 + 16 + 564 - 16,
          [(r.seq, r.time) for r in hole])
    check("flow 10 releases 500 and 501, never 502", [r.seq for r in releases(model, 10)] == [500, 501])


def check_rule1():
    section("merge rule 1: conditional hole toggle after a late overflow")
    model = hm.HarderwijkModel(846)
    for lane in range(hm.LANES):
        lost = tuple(1000 + k for k in range(1, 60, 2))
        full_rate(model, 9 + lane, lane, 1000, 124, skew=204, lost_a=lost)
    model.run()
    counters = model.counters()
    by_flow = {}
    for r in model.stream(0):
        by_flow.setdefault(r.flow, []).append(r)
    holes = [(f, r.seq) for f, items in by_flow.items() for r in items if r.hole]
    later = [r for f, items in by_flow.items() for r in items if (f, (r.seq - 64) % 65536) in holes]
    check("overflows %d leave as %d holes" % (counters["LATE_OVERFLOW"], len(holes)),
          counters["LATE_OVERFLOW"] > 0 and len(holes) == counters["LATE_OVERFLOW"] == counters["HOLES"])
    check("every n + 64 of an overflowed n leaves as data (%d)" % len(later),
          len(later) == len(holes) and not any(r.hole for r in later))
    check("every flow releases 124 numbers in order",
          all(in_order(items, 1000) and len(items) == 124 for items in by_flow.values()))


def check_late_store_size():
    section("late store: holds exactly LATE_ENTRIES late copies")
    model = hm.HarderwijkModel()
    one = model.slices[0]
    judge_in_order(model, [hm.make_copy(300, "a", 0, 9, 100), hm.make_copy(317, "a", 0, 9, 163)])
    outcomes = [one.judge(hm.make_copy(400 + k, "b", 0, 9, 101 + k), 400 + k) for k in range(hm.LATE_ENTRIES + 2)]
    taken = outcomes.count("late")
    check("%d late copies taken, then %d overflows with %d entries"
          % (taken, outcomes.count("late overflow"), hm.LATE_ENTRIES),
          outcomes == ["late"] * hm.LATE_ENTRIES + ["late overflow"] * 2
          and len(one.late) == hm.LATE_ENTRIES and one.counters["LATE_OVERFLOW"] == 2, outcomes[-4:])


def check_rule2():
    section("merge rule 2: a late copy leaves from the late store just ahead of the later head")
    model = hm.HarderwijkModel()
    full_rate(model, 9, 0, 100, 10, skew=60, lost_a=(104,))
    model.run()
    items = releases(model, 9)
    late = items[4]
    head_deadline = 17 * 5 + 16 + 564
    check("104 from plane b at 105's deadline less 16, ahead of its own deadline",
          late.seq == 104 and late.plane == "b" and late.time == head_deadline - 16
          and late.time < 17 * 4 + 16 + 60 + 564 and in_order(items, 100), (late.seq, late.plane, late.time))
    check("late store used once, empty at the end",
          model.slices[0].late_peak == 1 and not model.slices[0].late)


def check_rule3():
    section("merge rule 3: holes from the deadline less 16, one release every 4 cycles")
    for run in (1, 3, 4, 5):
        model = hm.HarderwijkModel()
        lost = tuple(range(101, 101 + run))
        full_rate(model, 9, 0, 100, run + 2, lost_a=lost, lost_b=lost)
        model.run()
        items = releases(model, 9)
        cell = items[-1]
        deadline = 17 * (run + 1) + 16 + 564
        hole_times = [r.time - deadline for r in items if r.hole]
        wanted = [-16 + 4 * k for k in range(run)]
        check("%d hole(s) at %s, the cell %+d from its deadline" % (run, hole_times, cell.time - deadline),
              hole_times == wanted and cell.time == max(deadline, deadline - 16 + 4 * run))


def check_rule4():
    section("merge rule 4: rebase over a gap")
    model = hm.HarderwijkModel()
    full_rate(model, 9, 0, 100, 10)
    full_rate(model, 9, 0, 2000, 10, start=3000)
    model.run()
    items = releases(model, 9)
    counters = model.counters()
    check("gap of 1,890 beyond the hole limit: one rebase, numbers jump 109 to 1988, 1988 to 1999 as holes",
          [r.seq for r in items] == list(range(100, 110)) + list(range(1988, 2010))
          and holes_of(items) == list(range(1988, 2000))
          and counters["REBASES"] == 1 and counters["HOLES"] == 12, holes_of(items)[:3])

    for gap in (64, 100, 255):
        model = hm.HarderwijkModel(846)
        model.assembler.set_phase(0, 9, 700, 12)
        full_rate(model, 9, 0, 100, 10)
        full_rate(model, 9, 0, 110 + gap, 10, start=3000)
        model.run()
        items = releases(model, 9)
        counters = model.counters()
        holes = [r for r in items if r.hole]
        cell = items[10 + gap]
        deadline = 3000 + 16 + 846
        check("gap of %d: one rebase, every number in order, the gap as holes at their frame bytes" % gap,
              in_order(items, 100) and len(items) == 20 + gap and len(holes) == gap
              and counters["REBASES"] == 1 and counters["HOLES"] == gap
              and all(r.payload == ais_by_counting(700, 12, r.seq) for r in holes))
        check("gap of %d: the rebasing cell leaves %d cycles after its deadline"
              % (gap, cell.time - deadline), cell.time - deadline == max(0, 4 * gap - 16))

    model = hm.HarderwijkModel()
    full_rate(model, 9, 0, 100, 10)
    full_rate(model, 9, 0, 366, 10, start=3000)
    model.run()
    items = releases(model, 9)
    check("gap of 256 beyond the hole limit: only 354 to 365 as holes",
          holes_of(items) == list(range(354, 366)) and len(items) == 32, holes_of(items)[:3])

    model = hm.HarderwijkModel()
    model.assembler.set_phase(0, 9, 500, 40)
    full_rate(model, 9, 0, 65500, 10)
    full_rate(model, 9, 0, 400, 10, start=3000, lost_a=(402,), lost_b=(402,))
    model.run()
    items = releases(model, 9)
    hole = [r for r in items if r.hole and r.seq == 402]
    check("rebase across 65,535: hole 402 equals bytes counted after the wrap",
          len(hole) == 1 and hole[0].payload == ais_by_counting(500, 40, 65536 + 402)
          and holes_of(items) == list(range(388, 400)) + [402], holes_of(items))

    model = hm.HarderwijkModel()
    full_rate(model, 9, 0, 100, 2)
    full_rate(model, 9, 0, 166, 8, start=34)
    full_rate(model, 9, 0, 174, 4, start=700)
    model.run()
    counters = model.counters()
    check("jump while cells wait: 166 rebases the window over 100 and 101, 102 to 165 as holes",
          [r.seq for r in releases(model, 9)] == list(range(100, 178))
          and holes_of(releases(model, 9)) == list(range(102, 166))
          and counters["WINDOW_DISCARDS"] == 2 and counters["REBASES"] == 1, counters)


def check_rule5():
    section("merge rule 5: close and reopen")
    model = hm.HarderwijkModel()
    full_rate(model, 9, 0, 100, 12, skew=60, lost_a=(104,))
    full_rate(model, 10, 1, 500, 40)
    model.add_command(hm.Command(17 * 5 + 16 + 70, "close", 0, 9))
    full_rate(model, 9, 0, 3000, 4, start=2000)
    model.run()
    items = releases(model, 9)
    counters = model.counters()
    check("nothing of 100..111 leaves after the close",
          not [r for r in items if 100 <= r.seq < 112])
    check("copies during the close are counted", counters["CLOSED_DISCARDS"] > 0, counters)
    check("reopened at 3000 and released in order", [r.seq for r in items] == [3000, 3001, 3002, 3003])
    check("other flow unaffected", [r.seq for r in releases(model, 10)] == list(range(500, 540)))
    check("every slot freed, late store empty",
          model.slices[0].slots_used == 0 and not model.slices[0].late)


def check_loss_runs():
    section("window after a run of losses on both planes (one full-rate flow)")
    for delay in (282, 564, 846):
        for run, skew in ((30, 0), (50, 0), (61, 0), (63, 0), (63, 204)):
            model = hm.HarderwijkModel(delay)
            lost = tuple(range(100, 100 + run))
            full_rate(model, 9, 0, 0, 700, skew=skew, lost_a=lost, lost_b=lost)
            model.run()
            items = releases(model, 9)
            discarded = model.counters()["WINDOW_DISCARDS"]
            check("D %d, run %d, skew %d: %d window discards, only the run leaves as holes"
                  % (delay, run, skew, discarded),
                  discarded == 0 and in_order(items, 0) and holes_of(items) == list(lost))


def check_lateness():
    section("lateness: a head taken long after its deadline")
    model = hm.HarderwijkModel()
    one = model.slices[0]
    judge_in_order(model, [hm.make_copy(300, "a", 0, 9, 100), hm.make_copy(317, "a", 0, 9, 102)])
    start = 300 + hm.DELAY_RESET + 1100
    run_engine(one, start)
    got = [(r.seq, r.hole, r.time - start) for r in releases(model, 9)]
    check("head 1,100 cycles overdue leaves at once, then hole 101 and 102 every 4 cycles",
          got == [(100, False, 0), (101, True, 4), (102, False, 8)], got)

    model = hm.HarderwijkModel()
    one = model.slices[0]
    outcome = one.judge(hm.make_copy(300, "a", 0, 9, 100), 300 + hm.DELAY_RESET + 400)
    run_engine(one, 300)
    got = [(r.seq, r.time - 300 - hm.DELAY_RESET) for r in releases(model, 9)]
    check("copy decided 400 cycles past its deadline leaves at its decision cycle plus 8",
          outcome == "open" and got == [(100, 408)], got)

    # two walks of 255 numbers in a row put the cells behind them more than 1,024 cycles late
    model = hm.HarderwijkModel(846)
    for lane, flow in enumerate((9, 10)):
        full_rate(model, flow, lane, 100, 4)
        full_rate(model, flow, lane, 359, 30, start=2000 + 3 * lane)
    model.run()
    late = []
    spaced = True
    previous = None
    for r in sorted(model.stream(0), key=lambda r: r.time):
        if not r.hole:
            arrival = min(c.arrival for c in model.copies if c.flow == r.flow and c.seq == r.seq)
            late.append(r.time - arrival - 846)
            if previous is not None and r.time != max(arrival + 846, previous + 4):
                spaced = False
        previous = r.time
    check("back-to-back walks: every cell leaves at max(deadline, previous + 4), latest %+d" % max(late),
          spaced and max(late) > 1024 and all(in_order(releases(model, f), 100) for f in (9, 10)),
          max(late))


def check_rebase_late_copy():
    section("rebase: E and the window base 12 numbers behind the rebasing copy")
    model = hm.HarderwijkModel()
    full_rate(model, 9, 0, 100, 10)
    full_rate(model, 9, 0, 300, 6, skew=105, start=3000 - 16)
    model.add_copy(hm.make_copy(3000 - 5 * 17 + 105, "b", 0, 9, 295))
    model.run()
    items = releases(model, 9)
    counters = model.counters()
    late = [r for r in items if r.seq == 295]
    check("late copy of s - 5 from plane b leaves as data between the holes",
          len(late) == 1 and not late[0].hole and late[0].plane == "b", [(r.seq, r.hole, r.plane) for r in late])
    check("110 to 299 walked in order: one rebase, 189 holes, no window discard",
          in_order(items, 100) and len(items) == 206 and holes_of(items) == list(range(110, 295)) + list(range(296, 300))
          and counters["REBASES"] == 1 and counters["HOLES"] == 189 and counters["WINDOW_DISCARDS"] == 0, counters)


def check_slide():
    section("slide: in-order cells behind a head that waits")
    model = hm.HarderwijkModel()
    full_rate(model, 9, 0, 100, 10)
    full_rate(model, 9, 0, 365, 100, start=3000, lost_a=(440,))
    model.run()
    items = releases(model, 9)
    counters = model.counters()
    slides = sum(1 for _, outcome in model.outcomes if outcome == "slide")
    check("walk of 255 then 100 cells: %d slides, no window discard, 365 to 464 as data" % slides,
          in_order(items, 100) and len(items) == 365 and holes_of(items) == list(range(110, 365))
          and slides > 0 and counters["WINDOW_DISCARDS"] == 0, counters)
    cell = [r for r in items if r.seq == 440]
    check("440, lost on plane a, leaves from the late store as data from plane b",
          len(cell) == 1 and not cell[0].hole and cell[0].plane == "b", [(r.seq, r.hole, r.plane) for r in cell])
    check("every slot freed, late store empty", model.slices[0].slots_used == 0 and not model.slices[0].late)

    section("slide: over waiting cells after a run of 12 lost numbers")
    model = hm.HarderwijkModel()
    one = model.slices[0]
    copies = [hm.make_copy(300 + 17 * k, "a", 0, 9, 200 + k) for k in range(52)]
    judge_in_order(model, copies)
    outcome = one.judge(hm.make_copy(1200, "a", 0, 9, 264), 1200)
    check("200 to 251 arrived, 252 to 263 lost, head 200 waits: 264 slides the window base to 201",
          outcome == "slide" and one.base[9] == 201 and one.expected[9] == 200, (outcome, one.base[9]))
    outcome = one.judge(hm.make_copy(1220, "b", 0, 9, 264), 1220)
    check("plane b's 264 is a duplicate", outcome == "duplicate", outcome)
    run_engine(one, 1220)
    items = releases(model, 9)
    check("200 to 251 and 264 leave as data, 252 to 263 as holes",
          in_order(items, 200) and holes_of(items) == list(range(252, 264)) and len(items) == 65
          and one.slots_used == 0, holes_of(items))

    section("slide: only with an arrival from 64 below the copy on")
    model = hm.HarderwijkModel()
    one = model.slices[0]
    judge_in_order(model, [hm.make_copy(300, "a", 0, 9, 200)])
    outcome = one.judge(hm.make_copy(1200, "a", 0, 9, 264), 1200)
    check("only 200 arrived, head 200 waits: 264 slides the window base to 201",
          outcome == "slide" and one.base[9] == 201 and one.expected[9] == 200, (outcome, one.base[9]))

    model = hm.HarderwijkModel()
    one = model.slices[0]
    judge_in_order(model, [hm.make_copy(300, "a", 0, 9, 200), hm.make_copy(317, "a", 0, 9, 263)])
    outcome = one.judge(hm.make_copy(1200, "a", 0, 9, 327), 1200)
    check("200 and 263 arrived, head 200 waits: 327, 127 past the base, slides to 264",
          outcome == "slide" and one.base[9] == 264 and one.expected[9] == 200, (outcome, one.base[9]))
    run_engine(one, 1220)
    items = releases(model, 9)
    check("200, 263 and 327 leave as data, every number between as a hole",
          in_order(items, 200) and holes_of(items) == list(range(201, 263)) + list(range(264, 327))
          and one.slots_used == 0, holes_of(items)[:3])

    section("rebase over waiting cells: a copy that no slide takes")
    for seq, arrived in ((265, (200,)), (327, (200,)), (328, (200, 201)), (391, (200, 263))):
        model = hm.HarderwijkModel()
        one = model.slices[0]
        judge_in_order(model, [hm.make_copy(300 + 17 * k, "a", 0, 9, n) for k, n in enumerate(arrived)])
        outcome = one.judge(hm.make_copy(1200, "a", 0, 9, seq), 1200)
        check("%s arrived, head 200 waits: %d rebases only the window base to %d"
              % (" and ".join(map(str, arrived)), seq, seq - 12),
              outcome == "rebase over waiting cells" and one.base[9] == seq - 12 and one.expected[9] == 200
              and one.gap[9] == 0 and one.counters["REBASES"] == 1, (outcome, one.base[9], one.expected[9]))
        late = one.judge(hm.make_copy(1210, "b", 0, 9, seq - 5), 1210)
        check("plane b's %d then goes to the late store" % (seq - 5), late == "late", late)
        run_engine(one, 1220)
        items = releases(model, 9)
        wanted = [n for n in range(200, seq) if n not in arrived and n != seq - 5]
        check("200 to %d leave in order, %d from the late store, only the lost numbers as holes" % (seq, seq - 5),
              in_order(items, 200) and len(items) == seq - 199 and holes_of(items) == wanted
              and one.slots_used == 0 and not one.late, holes_of(items)[:3])

    model = hm.HarderwijkModel()
    one = model.slices[0]
    judge_in_order(model, [hm.make_copy(300, "a", 0, 9, 200), hm.make_copy(317, "a", 0, 9, 201)])
    outcome = one.judge(hm.make_copy(1220, "a", 0, 9, 263), 1220)
    check("200 and 201 arrived: 263, 63 ahead of the base, is kept in the window",
          outcome == "kept" and one.base[9] == 200, outcome)

    # These copies were window discards before the jump, since the engine could place a head only 127 past E.
    section("rebase over waiting cells: a jump ahead of a copy at any distance")
    for seq, arrived in ((330, (200, 201)), (392, (200,)), (456, (200,)), (457, (200,)), (1000, (200, 201)),
                         (200 + 32767, (200,))):
        model = hm.HarderwijkModel()
        one = model.slices[0]
        judge_in_order(model, [hm.make_copy(300 + 17 * k, "a", 0, 9, n) for k, n in enumerate(arrived)])
        outcome = one.judge(hm.make_copy(1200, "a", 0, 9, seq), 1200)
        jump = [entry for entry in one.queue if entry.get("jump")]
        check("%s arrived, head 200 waits: %d rebases the window base to %d and queues a jump"
              % (" and ".join(map(str, arrived)), seq % 65536, (seq - 12) % 65536),
              outcome == "rebase over waiting cells" and one.base[9] == (seq - 12) % 65536
              and one.expected[9] == 200 and len(jump) == 1 and jump[0]["seq"] == seq % 65536
              and list(one.queue)[-1]["seq"] == seq % 65536, (outcome, one.base[9]))
        late = one.judge(hm.make_copy(1210, "b", 0, 9, seq - 5), 1210)
        run_engine(one, 1220)
        items = releases(model, 9)
        after = max(arrived) + 1
        walked = list(range(after, seq)) if seq - after <= hm.REBASE_HOLES_MAX else list(range(seq - 12, seq))
        wanted = list(arrived) + walked + [seq]
        check("after the waiting cells %d holes, %d from the late store, then %d"
              % (len(walked) - 1, seq % 65536 - 5, seq % 65536),
              late == "late" and [r.seq for r in items] == [n % 65536 for n in wanted]
              and [r.seq for r in items if r.hole] == [n % 65536 for n in walked if n != seq - 5]
              and one.slots_used == 0 and not one.late and not one.queue, [r.seq for r in items][:4])

    model = hm.HarderwijkModel()
    one = model.slices[0]
    judge_in_order(model, [hm.make_copy(300, "a", 0, 9, 200)])
    outcome = one.judge(hm.make_copy(1200, "a", 0, 9, 200 + 32768), 1200)
    check("200 arrived: %d, 32,768 past the base, reads as behind" % (200 + 32768),
          outcome == "window discard" and one.base[9] == 200 and len(one.queue) == 1, outcome)

    section("rebase over waiting cells: two jumps behind one waiting head")
    model = hm.HarderwijkModel()
    one = model.slices[0]
    outcomes = [one.judge(hm.make_copy(300 + 17 * k, "a", 0, 9, n), 300 + 17 * k)
                for k, n in enumerate((200, 400, 401, 402, 1000, 1001))]
    check("head 200 waits: 400 and 1000 rebase over it, 401, 402 and 1001 are kept",
          outcomes == ["open", "rebase over waiting cells", "kept", "kept", "rebase over waiting cells", "kept"]
          and one.counters["REBASES"] == 2 and one.jumps == 2, outcomes)
    run_engine(one, 1000)
    items = releases(model, 9)
    wanted = [200] + list(range(201, 403)) + list(range(988, 1002))
    check("200, then 201 to 399 as holes before 400, then 988 to 999 as holes before 1000",
          [r.seq for r in items] == wanted
          and holes_of(items) == list(range(201, 400)) + list(range(988, 1000)) and one.slots_used == 0,
          holes_of(items)[-3:])

    section("rebase over waiting cells: a jump that finds E past its base")
    model = hm.HarderwijkModel()
    one = model.slices[0]
    one.judge(hm.make_copy(300, "a", 0, 9, 500), 300)
    one.judge(hm.make_copy(317, "a", 0, 9, 510), 317)
    one.push({"id": -1, "flow": 9, "seq": 505, "slot": hm.JUMP_SLOT, "jump": True})
    one.judge(hm.make_copy(334, "a", 0, 9, 512), 334)
    run_engine(one, 334)
    items = releases(model, 9)
    check("500 and 510 queued, then a jump to 505 and 512: the jump finds E at 511 and leaves it",
          [r.seq for r in items] == list(range(500, 513)) and holes_of(items) == list(range(501, 510)) + [511],
          [r.seq for r in items])


def check_slide_behind_walk():
    section("slide: a flow whose cells wait behind another flow's rebase walk")
    for run in (12, 15, 40, 50, 62, 63):
        model = hm.HarderwijkModel(846)
        for k in list(range(4)) + list(range(225, 229)):
            model.add_copy(hm.make_copy(17 * k + 16, "a", 0, 7, k))
            model.add_copy(hm.make_copy(17 * k + 46, "b", 0, 7, k))
        walk = 17 * 225 + 846
        first = -(-(walk + 423 - 28) // 17)
        lost = range(first, first + run)
        for k in range((walk + 4 * 221 + 846 + 3000) // 17):
            model.add_copy(hm.make_copy(17 * k + 28, "a", 1, 9, k, good=k not in lost))
            model.add_copy(hm.make_copy(17 * k + 148, "b", 1, 9, k, good=k not in lost))
        model.run()
        counters = model.counters()
        walked = releases(model, 7)
        items = releases(model, 9)
        check("walk of 221, then a run of %d lost 423 cycles into it: %d window discards, only the run as holes"
              % (run, counters["WINDOW_DISCARDS"]),
              holes_of(walked) == list(range(4, 225)) and in_order(items, 0) and holes_of(items) == list(lost)
              and counters["WINDOW_DISCARDS"] == 0, holes_of(items)[:3])


# DELAY, the two rebase gaps, flow 9's plane b lag and the cycle into the first walk of its last number
# before the run, for each LANES
WALK_CASES = {2: (846, (233, 220), 120, 449), 3: (846, (255, 255), 136, 330), 4: (825, (250, 250), 11, 453)}


def walks_in_a_row(run, delay, gaps, skew, into):
    """Flows 7 and 8 rebase on lane 0 and walk back to back, and flow 9 on lane 1 loses a run during them."""
    model = hm.HarderwijkModel(delay)
    resume = 34 * (max(gaps) + 8) + 16
    for flow, gap, shift in ((7, gaps[0], 0), (8, gaps[1], 17)):
        for n in list(range(4)) + list(range(gap + 4, gap + 8)):
            arrival = resume + shift + 34 * (n - gap - 4)
            model.add_copy(hm.make_copy(arrival, "a", 0, flow, n))
            model.add_copy(hm.make_copy(arrival + 30, "b", 0, flow, n))
    walk = resume + delay - 16
    first = (walk + into - 17) // 17 + 1
    lost = range(first, first + run)
    for k in range((walk + 4 * sum(gaps) + delay + 3000) // 17):
        model.add_copy(hm.make_copy(17 * k + 17, "a", 1, 9, k, good=k not in lost))
        model.add_copy(hm.make_copy(17 * k + 17 + skew, "b", 1, 9, k, good=k not in lost))
    model.run()
    return model, list(lost)


def check_walks_in_a_row():
    delay, gaps, skew, into = WALK_CASES[hm.LANES]
    section("rebase over waiting cells: two walks of %d and %d in a row, D %d, a run of flow 9 %d cycles into them"
            % (gaps[0], gaps[1], delay, into))
    for run in (12, 62, 63, 64, 80, 100, 127, 128, 191, 192, 255, 256, 300):
        model, lost = walks_in_a_row(run, delay, gaps, skew, into)
        counters = model.counters()
        items = releases(model, 9)
        rebases = 2 if run < 64 else 3
        walked = holes_of(releases(model, 7)) + holes_of(releases(model, 8))
        wanted = expected_numbers(0, numbers_sent(model, 9), [(lost[0], run)])
        check("run of %d: %d window discards, %d rebases, %s"
              % (run, counters["WINDOW_DISCARDS"], counters["REBASES"],
                 "only the run as holes" if run <= hm.REBASE_HOLES_MAX else "its last 12 as holes, then a jump"),
              [(r.seq, r.hole) for r in items] == wanted and counters["WINDOW_DISCARDS"] == 0
              and counters["LATE_OVERFLOW"] == 0 and counters["REBASES"] == rebases
              and len(walked) == sum(gaps), (holes_of(items)[:2], counters))


def numbers_sent(model, flow):
    return len({copy.seq for copy in model.copies if copy.flow == flow})


def expected_numbers(first, count, runs):
    """Numbers and hole flags that a flow releases when it loses runs (first number, length) on both planes.

    A run of up to 255 numbers leaves as holes. Of a longer one only the last 12 leave, as holes, and the
    sequence jumps over the rest.
    """
    gone = set()
    lost = set()
    for start, length in runs:
        lost.update(range(start, start + length))
        if length > hm.REBASE_HOLES_MAX:
            gone.update(range(start, start + length - hm.REBASE_BACK))
    return [(n % 65536, n in lost) for n in range(first, first + count) if n not in gone]


# Case A: one flow on lane 0 at full rate, plane b 61 cycles ahead, D 595, the stream stalled while runs
# (first number after STALL_FIRST, length) are lost on both planes. The flow starts close to the wrap.
STALL_FIRST = 65300
STALL_DELAY = 595
STALL_LEAD_B = 61
STALL_CASES = (
    ((1500, 4378), ((101, 128),)),
    ((1500, 6500), ((101, 255),)),
    ((1500, 6500), ((101, 256),)),
    ((1500, 7500), ((101, 300),)),
    ((1500, 20500), ((101, 1000),)),
    ((1500, 10500), ((101, 128), (260, 300))),
    ((1500, 8500), ((101, 128), (240, 255))),
)


def stalled_runs(stall, runs, delay=STALL_DELAY, lead_b=STALL_LEAD_B, first=STALL_FIRST):
    """Runs lost on both planes of one flow while its stream is stalled; returns the model and the runs."""
    model = hm.HarderwijkModel(delay)
    model.add_stall(*stall)
    lost = {(first + start + k) % 65536 for start, length in runs for k in range(length)}
    for k in range((stall[1] + delay + 2000) // 17):
        seq = (first + k) % 65536
        model.add_copy(hm.make_copy(17 * k + 16 + lead_b, "a", 0, 9, seq, good=seq not in lost))
        model.add_copy(hm.make_copy(17 * k + 16, "b", 0, 9, seq, good=seq not in lost))
    model.run()
    return model, [(first + start, length) for start, length in runs]


def figures(model, runs, flow=9):
    """Holes, discards and the delivered cells lost of one flow, for the tables of the specification."""
    lost = {n % 65536 for start, length in runs for n in range(start, start + length)}
    items = releases(model, flow)
    counters = model.counters()
    holes = {r.seq for r in items if r.hole}
    released = {r.seq for r in items}
    sent = {copy.seq for copy in model.copies if copy.flow == flow and copy.good}
    return {
        "holes": len(holes),
        "discards": counters["WINDOW_DISCARDS"],
        "rebases": counters["REBASES"],
        "delivered as holes": len(holes - lost),
        "delivered missing": len(sent - released),
        "lost missing": len(lost - released),
        "slots": model.slices[0].slots_peak,
        "queue": model.slices[0].queue_peak,
    }


def check_stalled_runs():
    section("rebase over waiting cells: runs lost while the stream is stalled (D %d, plane b %d ahead)"
            % (STALL_DELAY, STALL_LEAD_B))
    for stall, runs in STALL_CASES:
        model, placed = stalled_runs(stall, runs)
        items = releases(model, 9)
        counters = model.counters()
        wanted = expected_numbers(STALL_FIRST, numbers_sent(model, 9), placed)
        one = model.slices[0]
        check("stall %d to %d, runs of %s: %d rebases, %d window discards, %d holes"
              % (stall[0], stall[1], " and ".join(str(length) for _, length in runs), counters["REBASES"],
                 counters["WINDOW_DISCARDS"], counters["HOLES"]),
              [(r.seq, r.hole) for r in items] == wanted and counters["WINDOW_DISCARDS"] == 0
              and counters["REBASES"] == len(runs) and one.jumps == len(runs), figures(model, placed))

        # the model holds no lane, so the cells must stay within the filter's grant limits
        check("    at most %d cells and %d queue entries, within 249 and 243" % (one.slots_peak, one.queue_peak),
              one.slots_peak <= hm.JUMP_SLOT - 6 and one.queue_peak < 244 and one.slots_used == 0)


# Case B: flows 7 and 8 rebase on gaps of 255 and 246 and walk in a row, and flow 9 loses a run that starts
# right after their rebasing copies, so its cells wait behind both walks.
RIGHT_AFTER_GAPS = (255, 246)
RIGHT_AFTER_SKEW = 120


def right_after(run, delay=hm.DELAY_MAX):
    return walks_in_a_row(run, delay, RIGHT_AFTER_GAPS, RIGHT_AFTER_SKEW, 2 * 17 + hm.HOLE_LEAD_CYCLES - delay)


def check_right_after_walks():
    section("rebase over waiting cells: walks of %d and %d in a row, flow 9 loses a run right after them"
            % RIGHT_AFTER_GAPS)
    for run in (64, 128, 192, 255, 256, 300):
        model, lost = right_after(run)
        counters = model.counters()
        items = releases(model, 9)
        wanted = expected_numbers(0, numbers_sent(model, 9), [(lost[0], run)])
        result = figures(model, [(lost[0], run)])
        check("run of %d: %d window discards, %d rebases, %d delivered cells as holes"
              % (run, counters["WINDOW_DISCARDS"], counters["REBASES"], result["delivered as holes"]),
              [(r.seq, r.hole) for r in items] == wanted and counters["WINDOW_DISCARDS"] == 0
              and counters["REBASES"] == 3, result)


def check_late_store_at_skew():
    section("late store: every lane loses 12 cells on the faster plane at the skew limit")
    for delay in (282, 846):
        model = hm.HarderwijkModel(delay)
        for lane in range(hm.LANES):
            full_rate(model, 9 + lane, lane, 0, 200, skew=204, lost_a=tuple(range(20, 32)), start=lane)
        model.run()
        counters = model.counters()
        peak = model.slices[0].late_peak
        check("D %d: late peak %d of %d, no overflow, every cell from a plane" % (delay, peak, hm.LATE_ENTRIES),
              counters["LATE_OVERFLOW"] == 0 and counters["HOLES"] == 0 and peak == hm.LATE_ENTRIES
              and len(model.stream(0)) == 200 * hm.LANES, counters)


def check_loss_events():
    section("loss events: every bad copy in LOSSES or LOSS_OVERFLOW")
    for spacing, cells in ((4, 12), (17, 12)):
        model = hm.HarderwijkModel()
        for lane, plane in ((0, "a"), (1, "a"), (0, "b"), (1, "b")):
            flow = 9 + lane + (2 if plane == "b" else 0)
            for k in range(cells):
                model.add_copy(hm.make_copy(400 + spacing * k, plane, lane, flow, k, good=False))
        model.run()
        bad = model.counters()["BAD_CRC"]
        losses = sum(value for (stream, _), value in model.assembler.losses.items() if stream == 0)
        overflow = getattr(model.assembler, "loss_overflow", {}).get(0, 0)
        burst = spacing < 8
        check("%d bad copies, 4 lanes, one every %d cycles a lane: LOSSES %d + LOSS_OVERFLOW %d = BAD_CRC"
              % (bad, spacing, losses, overflow),
              bad == 4 * cells and losses + overflow == bad and (overflow > 0) == burst,
              (losses, overflow, bad))


def check_cases():
    section("directed scenarios in tests/cases")
    for path in sorted(glob.glob(os.path.join(CASES, "murphi_*.txt"))):
        model, expects, counts = hm.read_case(path)
        model.run()
        problems = hm.compare_case(model, expects, counts)
        check(os.path.basename(path), not problems, problems[:3])

    path = os.path.join(CASES, "ais_vectors.txt")
    lines = hm.ais_vector_text("python3 model/harderwijk_model.py --ais-vectors")
    with open(path) as handle:
        stored = handle.read().splitlines()
    check("ais_vectors.txt matches the model (%d vectors)" % (len(stored) - 1), stored == lines)
    wrong = 0
    for line in stored[1:]:
        fields = line.split()
        offset0, frame0, seq = int(fields[0], 16), int(fields[1], 16), int(fields[3], 16)
        cells = seq + (65536 if fields[4] == "1" else 0)
        payload = ais_by_counting(offset0, frame0, cells)
        words = [int(word, 16) for word in fields[6:10]]
        header = int(fields[5], 16)
        if words != [int.from_bytes(payload[32 * w:32 * w + 32], "little") for w in range(4)] \
                or header & 0xFFFFFFFF != crc32_bitwise(payload):
            wrong += 1
    check("ais_vectors.txt equals byte counting and a bitwise CRC", wrong == 0, wrong)


def main():
    parser = argparse.ArgumentParser(description="directed checks of the reference model")
    parser.add_argument("--wrong-ais-byte", action="store_true",
                        help="corrupt the model's third FAS byte (F6 to F7) to show that the checks fail")
    parser.add_argument("--old-rebase", action="store_true",
                        help="judge by the earlier rule, without the jump, to show the checks that need it fail")
    hm.add_size_options(parser)
    arguments = parser.parse_args()
    hm.configure(arguments.lanes, arguments.late_entries)
    if arguments.wrong_ais_byte:
        hm.FAS = bytes([0xF6, 0xF6, 0xF7, 0x28, 0x28, 0x28])
        print("model AIS corrupted: FAS byte 2 is F7")
    if arguments.old_rebase:
        hm.REBASE_JUMP = False
        print("model judges by the earlier rule: no rebase over waiting cells 192 or more past the base")

    print("reference model checks, LANES %d, %d late entries" % (hm.LANES, hm.LATE_ENTRIES))
    for step in (check_ais_and_header, check_r1, check_r2, check_r3, check_r4, check_r7, check_r8, check_r13,
                 check_r16, check_rule1, check_late_store_size, check_rule2, check_rule3, check_rule4, check_rule5,
                 check_loss_runs, check_lateness, check_rebase_late_copy, check_slide, check_slide_behind_walk,
                 check_walks_in_a_row, check_stalled_runs, check_right_after_walks, check_late_store_at_skew,
                 check_loss_events, check_cases):
        step()
    failed = results.count(False)
    print("%d passed, %d failed" % (results.count(True), failed))
    print("PASS" if failed == 0 else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
