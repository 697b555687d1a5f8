#!/usr/bin/env python3

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

from psfp_model import (  # noqa: E402
    ACCESS_WINDOW, ADDR_TIME, METER_BASE, RESET_PASS_WINDOW, SMD_C, SMD_E,
    SMD_R, SMD_S, SMD_V, CoreReset, MPacket, RegOp, Stimulus, expect, fcs,
    filter_entry, mcrc)

OUT = os.path.join(HERE, "cases")

# control kinds, as the bench decodes them
CTL_GATE = 1
CTL_READY = 2
CTL_CORE_RESET = 3
CTL_REG_RESET = 4
CTL_BOTH_RESETS = 5
CTL_WINDOW_START = 6
CTL_WINDOW_END = 7
CTL_READY_CHECK = 8
CTL_END = 9
CTL_PROBE = 10
CTL_LATENCY_LIMIT = 11
CTL_SWEEP = 12
CTL_MARK = 13
CTL_AFTER = 14
CTL_BUS_ORDER = 15

READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2

RESET_NONE = 0
RESET_CORE = 1
RESET_REG = 2
RESET_BOTH = 3

REF_REQ_RISE = 0
REF_ACK_RISE = 1
REF_REQ_FALL = 2

# longest a register access may take at the pins, in core cycles, when the
# core is out of reset: 2 us to the acknowledge and the return handshake
ACCESS_SPAN = 200

# one reset of three clk_reg cycles is nine core cycles; the pass after it
# takes up to 520 more before mac_ready rises
RESET_MIN_REG_CYCLES = 3


def meter_words(cir=0, eir=0, cf=False, tc=0, cbs=0, te=0, ebs=0):
    """Meter words from rates in table units and buckets in bytes."""
    return [(eir << 16) | cir,
            int(cf) << 31,
            (cbs << 22) | (tc * 256),
            (ebs << 22) | (te * 256)]


GREEN_METER = meter_words(cir=0xFFFF, eir=0xFFFF, tc=16368, cbs=1023,
                          te=16368, ebs=1023)


class Case:
    def __init__(self, name, seed, slot_window=(2, 24)):
        self.name = name
        self.rng = random.Random(seed)
        self.stim = Stimulus(slot_window=slot_window)
        self.lanes = [[] for _ in range(8)]
        self.free = [0] * 8
        self.next_frame = 1
        self.regs = []
        self.ctl = []
        self.races = []
        self.phase = 0
        self.end = 0

    # ids

    def frame_id(self):
        value = self.next_frame
        self.next_frame += 1
        return value

    def race_id(self):
        value = len(self.races) + 1
        self.races.append(value)
        return value

    # lanes

    def data(self, length):
        return bytes(self.rng.getrandbits(8) for _ in range(length))

    def send(self, port, smd, body, *, start=None, gap=12, handle=0, frag=0,
             err=False, cut=False, pace="line", frame=None):
        """Queues one mPacket on a lane. `start` is the edge at which its
        first word is to be accepted; the default follows the lane's last
        word after `gap` idle cycles. Words follow each other at line rate
        (five in six cycles) or back to back."""
        if start is None:
            start = self.free[port] + gap
        if start < self.free[port]:
            raise ValueError(f"{self.name}: lane {port} busy until "
                             f"{self.free[port]}, start {start}")
        if cut and len(body) % 2:
            raise ValueError("a cut mPacket has whole words")
        count = (len(body) + 1) // 2
        edges = []
        for index in range(count):
            if pace == "line":
                edges.append(start + index * 6 // 5)
            else:
                edges.append(start + index)
        if frame is None:
            frame = self.frame_id()
        mp = MPacket(port, smd, body, frag, handle, err, cut, edges[0],
                     edges[-1], frame, self.phase)
        self.lanes[port].append({
            "time": edges[0] - 1,
            "body": body,
            "count": count,
            "line": pace == "line",
            "odd": not cut and len(body) % 2 == 1,
            "err": err and not cut,
            "cut": cut,
            "smd": smd,
            "frag": frag,
            "handle": handle,
            "phase": self.phase,
            "base": 0,
            "frame": frame,
        })
        self.free[port] = edges[-1] + 1
        self.stim.mpackets.append(mp)
        self.end = max(self.end, edges[-1])
        return mp

    def express(self, port, length, handle, *, corrupt=False, body=None,
                **kw):
        if body is None:
            payload = self.data(length - 4)
            body = payload + fcs(payload)
            if corrupt:
                body = body[:-1] + bytes([body[-1] ^ 0x01])
        return self.send(port, SMD_E, body, handle=handle, **kw)

    def fragments(self, length, sizes=None):
        """Bodies of a preemptable frame of `length` bytes (FCS included),
        cut after the data sizes in `sizes`."""
        frame = self.data(length - 4)
        if sizes is None:
            sizes = [length - 4]
        if sum(sizes) != length - 4:
            raise ValueError("fragment sizes do not add up")
        bodies = []
        position = 0
        for index, size in enumerate(sizes):
            position += size
            chunk = frame[position - size:position]
            if index == len(sizes) - 1:
                bodies.append(chunk + fcs(frame[:position]))
            else:
                bodies.append(chunk + mcrc(frame[:position]))
        return bodies

    def preempt(self, port, length, handle, *, sizes=None, number=0,
                between=None, first_gap=12, **kw):
        """A preemptable frame. `between(index)` may queue other mPackets
        after fragment `index`."""
        bodies = self.fragments(length, sizes)
        frame = self.frame_id()
        last = None
        for index, body in enumerate(bodies):
            if index == 0:
                last = self.send(port, SMD_S[number], body, handle=handle,
                                 frame=frame, gap=kw.pop("gap", first_gap),
                                 **kw)
                kw.pop("start", None)
            else:
                last = self.send(port, SMD_C[number], body,
                                 frag=(index - 1) % 4, frame=frame, **kw)
            if between and index < len(bodies) - 1:
                between(index)
        return frame, last

    def verify(self, port, smd=SMD_V, *, bad=False, fcs_check=False, **kw):
        payload = bytes(60)
        check = fcs(payload) if fcs_check else mcrc(payload)
        if bad:
            check = bytes([check[0] ^ 0x80]) + check[1:]
        return self.send(port, smd, payload + check, **kw)

    def split(self, length, pieces):
        """Fragment data sizes for `pieces` fragments of at least 60 data
        bytes each."""
        total = length - 4
        sizes = [total // pieces] * pieces
        sizes[-1] += total - sum(sizes)
        if min(sizes) < 60:
            raise ValueError("fragments too short")
        return sizes

    def edge(self, port):
        return self.free[port]

    # registers

    def reg(self, write, addr, data=0, time=None, *, check=True, race=0,
            race_windows=None, aborted=False, immediate=False, reset=0,
            reset_ref=0, reset_delay=0, reset_length=3, hold=0,
            window=None, base=0, probe=(0, 0)):
        op = RegOp(write, addr, data, window or (0, 0), race, race_windows,
                   aborted, check and not write)
        entry = {"op": op, "time": time, "check": check and not write,
                 "immediate": immediate, "reset": reset,
                 "reset_ref": reset_ref, "reset_delay": reset_delay,
                 "reset_length": reset_length, "hold": hold, "base": base,
                 "explicit": window is not None, "probe": probe}
        self.regs.append(entry)
        self.stim.regs.append(op)
        if time is not None:
            self.end = max(self.end, time + ACCESS_SPAN)
        return op

    def write(self, addr, data, time=None, **kw):
        return self.reg(True, addr, data, time, **kw)

    def read(self, addr, time=None, **kw):
        return self.reg(False, addr, 0, time, **kw)

    def filter(self, handle, time=None, **fields):
        return self.write(handle, filter_entry(**fields), time)

    def meter(self, index, words, time=None, spacing=ACCESS_SPAN):
        ops = []
        for word, value in enumerate(words):
            at = None if time is None else time + word * spacing
            ops.append(self.write(METER_BASE + 4 * index + word, value, at))
        return ops

    # control

    def control(self, time, kind, value=0, arg=0):
        self.ctl.append({"time": time, "kind": kind, "value": value,
                         "arg": arg})
        self.end = max(self.end, time)

    def gate(self, edge, value):
        """gate_state as sampled from `edge` on."""
        self.control(edge - 1, CTL_GATE, value)
        self.stim.gates.append((edge, value))

    def ready(self, time, mode, percent=50):
        self.control(time, CTL_READY, mode, percent)

    def core_reset(self, time, length=RESET_MIN_REG_CYCLES, complete=False,
                   kind=CTL_CORE_RESET):
        """A core reset asserted near edge `time`; later mPackets belong to
        the next phase."""
        self.control(time, kind, int(complete), length)
        self.phase += 1
        release = time + length * 3 + 4
        self.stim.resets.append(CoreReset(time, (release, release
                                                 + RESET_PASS_WINDOW),
                                          self.phase))
        # words of the old phase that the reset cuts off are skipped
        ready = release + RESET_PASS_WINDOW + 10
        self.free = [ready] * 8
        return ready

    # output

    def finish(self, tail=400, margin=20000):
        self.control(self.end + tail, CTL_END, 0, margin >> 8)
        self.place_windows()
        setup = [e for e in self.regs if e["time"] is None and not e["base"]]
        timed = [e for e in self.regs if e not in setup]
        self.regs = setup + timed
        self.stim.regs = [e["op"] for e in self.regs]
        expected = expect(self.stim, races=self.races)
        self.write_files(expected)
        return expected

    def place_windows(self):
        setup = [entry for entry in self.regs
                 if entry["time"] is None and not entry["base"]]
        for index, entry in enumerate(setup):
            if not entry["explicit"]:
                entry["op"].window = (-(len(setup) - index) * ACCESS_SPAN, -1)
        for entry in self.regs:
            if entry["time"] is not None and not entry["explicit"]:
                start = entry["time"]
                entry["op"].window = (start, start + ACCESS_WINDOW + 10)

    def write_files(self, expected):
        os.makedirs(OUT, exist_ok=True)
        note = f"// generated by tests/gen_cases.py for run {self.name}"

        def dump(kind, width, rows):
            digits = (width + 3) // 4
            path = os.path.join(OUT, f"{self.name}.{kind}.hex")
            with open(path, "w") as handle:
                handle.write(note + "\n")
                for row in rows:
                    handle.write(f"{row & ((1 << width) - 1):0{digits}x}\n")

        # lanes: a header for each mPacket, then its words six to a row
        rows = []
        lanes = []
        for port in range(8):
            lane = []
            for mp in self.lanes[port]:
                lane.append(1 << 95
                            | (mp["time"] & 0xFFFFFFFF)
                            | mp["smd"] << 32
                            | mp["frag"] << 36
                            | mp["handle"] << 38
                            | mp["phase"] << 46
                            | mp["base"] << 54
                            | mp["frame"] << 60
                            | mp["count"] << 76
                            | int(mp["odd"]) << 87
                            | int(mp["err"]) << 88
                            | int(mp["cut"]) << 89
                            | int(mp["line"]) << 90)
                body = mp["body"] + bytes(-len(mp["body"]) % 12)
                for offset in range(0, len(body), 12):
                    lane.append(int.from_bytes(body[offset:offset + 12], "big"))
            lanes.append(lane)
        index = 9
        for lane in lanes:
            rows.append(index)
            index += len(lane)
        rows.append(index)
        for lane in lanes:
            rows.extend(lane)
        dump("lane", 96, rows)

        # control
        rows = []
        for entry in sorted(self.ctl, key=lambda c: c["time"]):
            rows.append(entry["value"] & 0xFFFFFFFF
                        | (entry["arg"] & 0xFFFF) << 32
                        | entry["kind"] << 48
                        | (entry["time"] & 0xFFFFFFFF) << 64)
        dump("ctl", 96, [len(rows)] + rows)

        # registers
        rows = []
        for index, entry in enumerate(self.regs):
            op = entry["op"]
            value, mask, alternative, race = 0, 0, 0, 0
            either = False
            if not op.write and entry["check"]:
                result = expected.reads[index]
                value, mask = result[0], result[1]
                if len(result) > 2:
                    alternative, race = result[2], result[3]
                    either = True
            data = op.data if op.write else entry["probe"][1]
            rows.append(data & 0xFFFFFFFF
                        | (value & 0xFFFFFFFF) << 32
                        | (alternative & 0xFFFFFFFF) << 64
                        | (mask & 0xFFFFFFFF) << 96
                        | op.addr << 128
                        | int(op.write) << 140
                        | int(entry["time"] is None and not entry["base"]) << 141
                        | int(either) << 142
                        | int(entry["immediate"]) << 143
                        | (race or op.race) << 144
                        | entry["reset"] << 152
                        | entry["reset_ref"] << 154
                        | entry["reset_delay"] << 156
                        | entry["reset_length"] << 164
                        | int(entry["check"]) << 172
                        | entry["hold"] << 173
                        | int(op.aborted) << 181
                        | entry["probe"][0] << 184
                        | ((entry["time"] or 0) & 0xFFFFFFFF) << 192
                        | entry["base"] << 224)
        dump("reg", 256, [len(rows)] + rows)

        # expected frames and data
        rows = []
        data_rows = []
        entries = []
        starts = []
        index = 17
        for context in range(16):
            starts.append(index)
            index += len(expected.contexts[context])
        starts.append(index)
        for context in range(16):
            for frame in expected.contexts[context]:
                alt = frame.alternative
                entries.append(frame.frame
                               | int(frame.passed) << 20
                               | int(frame.yellow) << 21
                               | int(bool(alt and alt[0])) << 22
                               | int(bool(alt and alt[1])) << 23
                               | int(alt is not None) << 24
                               | frame.race << 32
                               | len(frame.data) << 40
                               | int(frame.express) << 51
                               | frame.port << 52
                               | frame.phase << 56
                               | len(data_rows) << 64)
                body = frame.data + bytes(-len(frame.data) % 16)
                for offset in range(0, len(body), 16):
                    data_rows.append(int.from_bytes(body[offset:offset + 16],
                                                    "big"))
        dump("exp", 128, starts + entries)
        dump("data", 128, data_rows or [0])

        # events
        rows = []
        starts = []
        index = 9
        for port in range(8):
            starts.append(index)
            index += len(expected.events[port])
        starts.append(index)
        for port in range(8):
            for event in expected.events[port]:
                rows.append(event.code
                            | (event.alternative or 0) << 4
                            | int(event.alternative is not None) << 8
                            | event.handle << 16
                            | event.race << 24
                            | event.phase << 32
                            | event.frame << 48)
        dump("evt", 64, starts + rows)
        self.expected = expected


# runs

def run_basic(seed):
    case = Case("basic", seed)
    case.filter(0x10)
    case.filter(0x11, max_sdu=1536, sdu_en=True, gate=0, gate_en=True,
                meter=1, meter_en=True)
    case.meter(1, GREEN_METER)

    case.express(0, 64, 0x10, start=20)
    case.preempt(1, 100, 0x10, start=120)
    case.preempt(2, 150, 0x11, sizes=[80, 66], number=1, start=220)
    case.verify(3, start=320)
    case.express(4, 1518, 0x11, start=420)
    case.read(0x100, 1400)
    case.read(0x101, 1600)
    case.read(0x011, 1800)

    ready = case.core_reset(2400, complete=True)
    case.express(0, 64, 0x10, start=ready + 50)
    case.preempt(1, 64, 0x11, start=ready + 80)
    case.read(0x010, ready + 100)
    case.read(0x100, ready + 300)
    case.finish()


def line_rate_train(case, port, count, length, handle, express, start):
    """`count` frames of `length` bytes at line rate, with 20 bytes of
    preamble and gap between them."""
    period = (length + 20) * 6 / 10
    for index in range(count):
        at = start + round(index * period)
        if express:
            case.express(port, length, handle, start=at)
        else:
            case.preempt(port, length, handle, start=at)


def run_workload(seed):
    """Minimum frames on all eight lanes, one every 50.4 cycles each. Any
    window of 2,520 cycles holds the ends of exactly 50 frames of each lane."""
    case = Case("workload", seed, slot_window=(2, 120))
    for port in range(8):
        case.filter(0x20 + port)
        case.filter(0x28 + port, max_sdu=1518, sdu_en=True, gate=port,
                    gate_en=True, meter=port, meter_en=True)
    for port in range(8):
        case.meter(port, GREEN_METER)

    frames = 80
    start = 40
    case.control(0, CTL_READY_CHECK, 1)
    for port in range(8):
        offset = round(port * 6.3)
        for index in range(frames):
            at = start + offset + round(index * 50.4)
            handle = (0x20 if index % 3 else 0x28) + port
            if (index + port) % 2:
                case.express(port, 64, handle, start=at, pace="full")
            else:
                case.preempt(port, 64, handle, start=at, pace="full")
    window = start + 504
    case.control(window, CTL_WINDOW_START)
    case.control(window + 2520, CTL_WINDOW_END)
    case.control(case.end + 100, CTL_READY_CHECK, 0)
    case.finish()


def run_latency(seed):
    """Isolated frames. The first sweep ends a short frame every 65 cycles,
    which steps through all 256 phases of the refresh period; the second
    takes longer frames of each class on each port. Four events follow each
    frame of the first sweep. More than 16 slots then start between two
    refreshes, yet none waits when a frame ends, so a frame that ends as a
    refresh falls due must still take the slot first."""
    case = Case("latency", seed, slot_window=(2, 13))
    case.stim.in_order = True
    for port in range(8):
        case.filter(0x30 + port, max_sdu=1536, sdu_en=True, gate=port,
                    gate_en=True, meter=port, meter_en=True)
        case.meter(port, GREEN_METER)

    # runts on every lane first hold every slot long enough for refreshes
    # to wait behind them, then the engine goes idle
    for port in range(8):
        for index in range(60):
            case.send(port, SMD_V, case.data(4), start=40 if index == 0
                      else None, gap=0, pace="full")
    end = 40 + 8 * 60 * 4 + 400
    case.control(end - 200, CTL_LATENCY_LIMIT, 1)
    for index in range(256):
        port = index % 8
        express = (index // 8) % 2 == 0
        length = 64 + (index * 7) % 40
        words = (length + 1) // 2
        start = end - words + 1
        if express:
            case.express(port, length, 0x30 + port, start=start, pace="full")
        else:
            case.preempt(port, length, 0x30 + port, start=start, pace="full")
        for offset in (18, 26, 34, 42):
            case.send(port, 11, case.data(2), start=end + offset, pace="full")
        end += 65

    time = end + 100
    for index, length in enumerate([65, 128, 255, 600, 1518] * 2):
        for port in range(8):
            express = (index + port) % 2 == 0
            if express:
                case.express(port, length, 0x30 + port, start=time,
                             pace="full")
            else:
                sizes = case.split(length, 3) if length > 400 else None
                case.preempt(port, length, 0x30 + port, start=time,
                             pace="full", sizes=sizes)
            time = case.edge(port) + 40 + length // 16
    case.finish()


PLAIN = 0x40


def express_errors(case, port, start):
    case.express(port, 64, PLAIN, start=start)
    case.express(port, 64, PLAIN, corrupt=True)
    payload = case.data(56)
    case.express(port, 60, PLAIN, body=payload + fcs(payload))
    case.express(port, 80, PLAIN, err=True)
    case.express(port, 100, PLAIN, cut=True)
    case.express(port, 65, PLAIN, gap=0)
    case.express(port, 1536, PLAIN)
    case.express(port, 1600, PLAIN)
    payload = case.data(96)
    case.express(port, 100, PLAIN, body=payload + mcrc(payload))
    case.express(port, 64, PLAIN)


def control_codes(case, port, start):
    case.verify(port, start=start)
    case.verify(port, SMD_R)
    case.verify(port, bad=True)
    case.verify(port, fcs_check=True)
    case.send(port, SMD_R, bytes(56) + mcrc(bytes(56)))
    case.verify(port, err=True)
    case.send(port, 11, case.data(64))
    case.send(port, 15, case.data(64))
    case.express(port, 64, PLAIN)

    # undefined codes and orphan continuations give their event at once and
    # none for the errors inside them
    case.send(port, 12, case.data(64), err=True)
    case.send(port, 13, case.data(40), cut=True)
    case.express(port, 64, PLAIN, gap=0)
    case.send(port, SMD_C[2], case.data(30))
    case.send(port, SMD_C[1], case.data(80), frag=3, err=True)
    case.express(port, 64, PLAIN)


def fragment_errors(case, port, start):
    # the rest of a failed frame is discarded without an event
    bodies = case.fragments(300, [100, 96, 100])
    frame = case.frame_id()
    case.send(port, SMD_S[0], bodies[0][:-1] + bytes([bodies[0][-1] ^ 4]),
              handle=PLAIN, frame=frame, start=start)
    case.send(port, SMD_C[0], bodies[1], frame=frame)
    case.send(port, SMD_C[0], bodies[2], frag=1, frame=frame)
    case.preempt(port, 200, PLAIN, sizes=[100, 96])

    bodies = case.fragments(300, [100, 96, 100])
    frame = case.frame_id()
    case.send(port, SMD_S[1], bodies[0], handle=PLAIN, frame=frame)
    case.send(port, SMD_C[1], bodies[1][:-2] + b"\x00\x00", frame=frame)
    case.send(port, SMD_C[1], bodies[2], frag=1, frame=frame)

    bodies = case.fragments(200, [100, 96])
    frame = case.frame_id()
    case.send(port, SMD_S[2], bodies[0], handle=PLAIN, frame=frame)
    case.send(port, SMD_C[2], case.data(40), frame=frame)

    bodies = case.fragments(200, [100, 96])
    frame = case.frame_id()
    case.send(port, SMD_S[3], bodies[0], handle=PLAIN, frame=frame)
    case.send(port, SMD_C[3], bodies[1], frame=frame, err=True)

    bodies = case.fragments(200, [100, 96])
    frame = case.frame_id()
    case.send(port, SMD_S[0], bodies[0], handle=PLAIN, frame=frame)
    case.send(port, SMD_C[0], bodies[1][:80], frame=frame, cut=True)
    case.express(port, 64, PLAIN, gap=0)
    case.send(port, SMD_C[0], bodies[1], frag=1, frame=frame)
    case.preempt(port, 64, PLAIN)

    # a receive error or a runt in the first or a middle fragment, with
    # the right continuations behind it
    for failed, how in ((0, "err"), (1, "err"), (1, "runt"), (0, "runt")):
        bodies = case.fragments(400, [100, 100, 196])
        frame = case.frame_id()
        for index, body in enumerate(bodies):
            smd = SMD_S[1] if index == 0 else SMD_C[1]
            err = how == "err" and index == failed
            if how == "runt" and index == failed:
                body = body[:40]
            case.send(port, smd, body, handle=PLAIN if index == 0 else 0,
                      frag=max(index - 1, 0), err=err, frame=frame)
    case.preempt(port, 64, PLAIN, number=1)

    # too long, crossing 1,536 bytes only in the last fragment
    case.preempt(port, 1537, PLAIN, sizes=[700, 833])
    case.preempt(port, 1536, PLAIN, sizes=[700, 832])
    case.preempt(port, 2000, PLAIN, sizes=[700, 700, 596])
    case.preempt(port, 64, PLAIN)

    # too long at an mCRC end silences the rest of the frame; 1,536 bytes
    # at an mCRC end are not too long yet, so the FCS end decides and the
    # continuation after it is an orphan
    case.preempt(port, 1900, PLAIN, sizes=[700, 900, 296], number=1)
    case.preempt(port, 1600, PLAIN, sizes=[1536, 60], number=2)
    case.send(port, SMD_C[2], case.fragments(100)[0], frag=1)
    case.preempt(port, 64, PLAIN, number=3)


def assembly_errors(case, port, start):
    bodies = case.fragments(300, [100, 196])
    frame = case.frame_id()
    case.send(port, SMD_S[0], bodies[0], handle=0x4C, frame=frame,
              start=start)
    other = case.fragments(200, [196])
    case.send(port, SMD_S[1], other[0][:-1] + bytes([other[0][-1] ^ 1]),
              handle=PLAIN)
    case.preempt(port, 120, PLAIN, number=2)

    bodies = case.fragments(400, [100, 100, 196])
    frame = case.frame_id()
    case.send(port, SMD_S[1], bodies[0], handle=0x4D, frame=frame)
    case.send(port, SMD_C[1], bodies[1], frag=0, frame=frame)
    case.send(port, SMD_C[1], bodies[2], frag=2, frame=frame)
    case.preempt(port, 100, PLAIN, number=3)

    bodies = case.fragments(300, [100, 196])
    frame = case.frame_id()
    case.send(port, SMD_S[2], bodies[0], handle=0x4E, frame=frame)
    case.send(port, SMD_C[3], bodies[1], frame=frame)
    case.preempt(port, 100, PLAIN, number=0)

    bodies = case.fragments(400, [100, 100, 196])
    frame = case.frame_id()
    case.send(port, SMD_S[2], bodies[0], handle=0x4D, frame=frame)
    case.send(port, SMD_C[2], bodies[1], frag=1, frame=frame)
    case.send(port, SMD_C[2], bodies[2], frag=1, frame=frame)
    case.send(port, SMD_C[0], case.fragments(100)[0])
    case.preempt(port, 100, PLAIN, number=2)

    case.send(port, SMD_C[0], case.fragments(100)[0])
    case.preempt(port, 600, PLAIN, number=1, sizes=case.split(600, 7))
    case.preempt(port, 64, PLAIN, number=1)

    bodies = case.fragments(300, [100, 196])
    frame = case.frame_id()
    case.send(port, SMD_S[0], bodies[0], handle=0x4F, frame=frame)
    case.express(port, 70, PLAIN)
    case.verify(port)
    case.preempt(port, 150, PLAIN, number=0)


def interleaved_express(case, port, start):
    def between(index):
        case.express(port, 64 + index, PLAIN, gap=2)

    case.preempt(port, 700, PLAIN, sizes=case.split(700, 8),
                 between=between, start=start)
    case.preempt(port, 64, PLAIN, number=3)


def pending_lookups(case, port, start):
    """Express runts that end before their lookup returns, each followed by
    a preemptable runt that is killed while both lookups are out. The third
    express runt puts the later ones on the other lookup entries."""
    for group in range(2):
        for pair in range(2):
            at = start if group == pair == 0 else None
            case.send(port, SMD_E, case.data(2), handle=PLAIN, start=at,
                      gap=30, pace="full")
            case.send(port, SMD_S[pair], case.data(2), handle=PLAIN, gap=0,
                      pace="full")
        if group == 0:
            case.send(port, SMD_E, case.data(2), handle=PLAIN, gap=30,
                      pace="full")


def run_errors(seed):
    """Every error of an mPacket and of a frame, the assembly rules with one
    event for each frame, maximum SDU, gates around edge 2, and colors. The
    lane blocks visit every port in turn."""
    case = Case("errors", seed, slot_window=(2, 40))
    case.filter(PLAIN)
    case.filter(0x41, max_sdu=100, sdu_en=True)
    case.filter(0x42, gate=3, gate_en=True)
    for gate in range(4, 8):
        case.filter(0x40 + gate, gate=gate, gate_en=True)
    case.filter(0x48, meter=10, meter_en=True)
    case.filter(0x49, meter=11, meter_en=True)
    case.filter(0x4A, meter=12, meter_en=True)
    case.filter(0x4B, max_sdu=1536, sdu_en=True, meter=13, meter_en=True)
    for handle in range(0x4C, 0x50):
        case.filter(handle)
    case.meter(10, meter_words(tc=200, cbs=100, te=150, ebs=100))
    case.meter(11, meter_words(tc=100, cbs=100, te=0, ebs=0))
    case.meter(12, meter_words(tc=0, cbs=100, te=300, ebs=100))
    case.meter(13, meter_words(tc=1600, cbs=1000, te=0, ebs=0))
    closed = 0xFFFFFFF7
    case.stim.initial_gate = closed
    case.gate(1, closed)

    # maximum SDU on port 4
    port = 4
    case.express(port, 100, 0x41, start=50)
    case.express(port, 101, 0x41)
    case.preempt(port, 100, 0x41)
    case.preempt(port, 101, 0x41)
    case.express(port, 200, 0x41, corrupt=True)

    # colors on port 5, from buckets without rates
    port = 5
    case.express(port, 100, 0x48, start=50)
    case.preempt(port, 100, 0x48)
    case.express(port, 100, 0x48)
    case.preempt(port, 100, 0x48)
    case.express(port, 100, 0x49)
    case.express(port, 100, 0x49)
    case.preempt(port, 200, 0x4A)
    case.express(port, 100, 0x4A)
    case.express(port, 1537, 0x4B)
    case.preempt(port, 1500, 0x4B)

    # gate 3 stays closed; gates 4 to 7 change two or three edges after
    # the frame's last word
    port = 6
    case.express(port, 64, 0x42, start=50)
    case.preempt(port, 64, 0x42)
    timeline = 600
    case.control(timeline - 10, CTL_READY_CHECK, 1 | 1 << 6 << 8)
    for gate, (was, becomes, delay) in zip(range(4, 8), [
            (1, 0, 2), (1, 0, 3), (0, 1, 2), (0, 1, 3)]):
        start = timeline
        end = start + 31
        case.gate(end - 20, closed if was else closed & ~(1 << gate))
        case.gate(end + delay, closed if becomes else closed & ~(1 << gate))
        if gate % 2:
            case.express(port, 64, 0x40 + gate, start=start, pace="full")
        else:
            case.preempt(port, 64, 0x40 + gate, start=start, pace="full")
        case.gate(end + 30, closed)
        timeline += 200
    case.control(timeline, CTL_READY_CHECK, 0)

    # lane blocks, each on every port once
    blocks = ((express_errors, 0), (control_codes, 1), (fragment_errors, 2),
              (assembly_errors, 3), (interleaved_express, 7))
    start = 50
    for turn in range(8):
        for block, home in blocks:
            port = (home + turn) % 8
            block(case, port, max(start, case.free[port] + 12))
        start = max(case.free) + 50

    # an express frame cut after 1,600 bytes, past the length limit, then
    # runts whose lookups are still out
    for port in range(8):
        case.express(port, 1600, PLAIN, cut=True, start=start + 40 * port)
        pending_lookups(case, port, case.free[port] + 12)
    case.finish()


def run_meter(seed):
    """Frames in back-to-back slots on one meter, frames right after a rate
    write and right after a refresh of their meter, and frames that fail a
    check on a shared meter."""
    case = Case("meter", seed, slot_window=(2, 30))
    case.stim.in_order = True

    # back-to-back: 1 byte a cycle, 4,000-byte burst, empty buckets. The
    # second frame ends one edge after the first so that it takes the slot
    # after it.
    case.filter(0x60, meter=120, meter_en=True)
    case.filter(0x61, meter=121, meter_en=True)
    rate = meter_words(cir=256, cbs=250)
    case.meter(120, rate, time=100)
    bucket_write = 100 + 2 * ACCESS_SPAN
    end = bucket_write + ACCESS_WINDOW + 1300
    case.express(0, 1000, 0x60, start=end - 499, pace="full")
    case.express(1, 1000, 0x60, start=end - 498, pace="full")

    # the same on a rate of 0.5 byte a cycle, three ports in a row
    case.meter(121, meter_words(cir=128, cbs=250), time=end + 200)
    bucket_write = end + 200 + 2 * ACCESS_SPAN
    end = bucket_write + ACCESS_WINDOW + 3000
    for index, port in enumerate((2, 3, 4)):
        case.preempt(port, 700, 0x61, start=end - 349 + index, pace="full")
    end += 400

    # failed checks take no tokens: 1,000 bytes, no rates
    case.filter(0x62, max_sdu=500, sdu_en=True, meter=122, meter_en=True)
    case.filter(0x63, gate=9, gate_en=True, meter=122, meter_en=True)
    case.filter(0x64, meter=122, meter_en=True)
    case.meter(122, meter_words(tc=1000, cbs=100, te=0, ebs=0))
    case.stim.initial_gate = 0xFFFFFDFF
    case.gate(1, 0xFFFFFDFF)
    case.express(3, 800, 0x62, start=end)
    case.preempt(4, 800, 0x62, start=end + 100)
    case.express(5, 800, 0x63, start=end + 200)
    case.express(6, 800, 0x64, corrupt=True, start=end + 300)
    case.preempt(7, 800, 0x64, start=end + 1200)
    case.read(METER_BASE + 4 * 122 + 2, end + 2400)

    # a frame whose entry leaves metering off takes no tokens from the
    # meter that the entry names: meter 123 has 1,000 bytes and no rates,
    # and its committed bucket is read back after an 800-byte frame passes
    case.filter(0x65, meter=123, meter_en=False)
    case.meter(123, meter_words(tc=1000, cbs=100, te=0, ebs=0))
    case.express(2, 800, 0x65, start=end + 600)
    case.read(METER_BASE + 4 * 123 + 2, end + 2600)
    end += 2800

    # rate write, then a frame ending 0 to 30 cycles after the request
    for index in range(16):
        case.filter(0x70 + index, meter=40 + index, meter_en=True)
        case.meter(40 + index, meter_words(cir=0, cbs=1023))
    first = case.next_frame
    for index in range(16):
        at = end + index * 400
        case.write(METER_BASE + 4 * (40 + index), 8 * 256, at)
        case.express(index % 8, 1000, 0x70 + index,
                     start=at + 2 * index - 499, pace="full")
    case.control(0, CTL_SWEEP, first, 16)
    end += 16 * 400 + 400

    # refresh probes: meter 5's refresh time gives the refresh grid, and
    # the bench ends each probe frame near the refresh of its own meter.
    # Meter 5 and the probe meters 25 to 36 are not used otherwise.
    case.filter(0x90, meter=60, meter_en=True)
    case.filter(0x91, meter=61, meter_en=True)
    case.meter(60, GREEN_METER)
    case.meter(61, GREEN_METER)
    for index in range(12):
        case.filter(0x80 + index, meter=25 + index, meter_en=True)
        case.meter(25 + index, meter_words(cir=64, cbs=1023))
    at = max(end, 29000)
    frames = []
    for port, handle in ((6, 0x90), (7, 0x91)):
        mp = case.express(port, 64, handle, start=at, pace="full")
        frames.append((mp.frame, 60 + port - 6))
        at += 300
    for frame, meter in frames:
        case.read(METER_BASE + 4 * meter + 1, at, check=False,
                  probe=(1, frame))
        at += ACCESS_SPAN
    case.read(METER_BASE + 4 * 5 + 1, at, check=False, probe=(2, 5))

    # nominal times for the model; only their differences count
    anchor = at + 6000
    case.control(0, CTL_SWEEP, case.next_frame, 12)
    for index in range(12):
        case.control(0, CTL_PROBE, 25 + index, (index - 3) & 0xFFFF)
        nominal = anchor + index * 256
        case.write(METER_BASE + 4 * (25 + index) + 2, 1023 << 22, -4000,
                   base=index + 1,
                   window=(nominal - 4000, nominal - 4000 + ACCESS_WINDOW))
        port = index % 6
        case.express(port, 1500, 0x80 + index, start=nominal - 749,
                     pace="full")
        case.lanes[port][-1]["base"] = index + 1
        case.lanes[port][-1]["time"] -= nominal

    # after the last probe frame, unused meters must stand on the refresh
    # grid of meter 5
    for index, meter in enumerate((0, 1, 2, 3, 4, 6, 7, 9, 13, 21)):
        case.read(METER_BASE + 4 * meter + 1, 1000 + index * ACCESS_SPAN,
                  check=False, base=12, probe=(3, meter))

    # runts on every lane keep every engine slot busy from just before the
    # refresh of meter 37 falls due until over 9,000 cycles later, when the
    # refreshes of meters 37 to 39 are past their 41,500-cycle limit unless
    # they were let through
    case.control(0, CTL_PROBE, 37, 0)
    nominal = anchor + 12 * 256
    for port in range(8):
        start = max(nominal - 150, case.free[port] + 2)
        for index in range(340):
            case.send(port, SMD_V, case.data(4), start=start if index == 0
                      else None, gap=0, pace="full")
            case.lanes[port][-1]["base"] = 13
            case.lanes[port][-1]["time"] -= nominal
    case.read(ADDR_TIME, 9300, check=False, base=13, probe=(4, 0))
    for meter in (37, 38, 39):
        case.read(METER_BASE + 4 * meter + 1, 9400, check=False, base=13,
                  probe=(5, meter))
    case.finish(margin=40000)


def run_preemption(seed):
    """Express frames in every gap of a long preemptable frame, eight long
    frames ending together at line rate, and short frames after long ones."""
    case = Case("preemption", seed, slot_window=(2, 80))
    for port in range(8):
        case.filter(0x90 + port)
        case.filter(0x98 + port, meter=port, meter_en=True, gate=port,
                    gate_en=True)
        case.meter(port, GREEN_METER)
    case.control(0, CTL_READY_CHECK, 1)

    # a 1,000-byte frame in twelve fragments with an express frame in
    # every gap
    port = 2

    def express_gap(index):
        case.express(port, 64 + 4 * index, 0x90 + port, gap=12)

    case.control(40, CTL_LATENCY_LIMIT, 1)
    case.preempt(port, 1000, 0x98 + port, sizes=case.split(1000, 12),
                 between=express_gap, start=50)
    case.control(case.end + 60, CTL_LATENCY_LIMIT, 0)

    # eight 1,522-byte frames ending in the same cycle at line rate, and
    # more at line rate behind them
    end = case.end + 400 + 912
    for port in range(8):
        case.preempt(port, 1522, 0x98 + port, start=end - 912)
    for port in range(8):
        line_rate_train(case, port, 6, 64, 0x90 + port, port % 2 == 0,
                        case.edge(port) + 12)
        case.preempt(port, 1522, 0x98 + port, start=case.edge(port) + 12)
        line_rate_train(case, port, 4, 64, 0x98 + port, False,
                        case.edge(port) + 12)

    # short frames after a long one: one port, then all eight
    start = case.end + 300
    case.preempt(0, 1522, 0x90, start=start)
    line_rate_train(case, 0, 30, 64, 0x90, False, case.edge(0) + 12)
    start = case.end + 300
    for port in range(8):
        case.preempt(port, 1522, 0x90 + port, start=start + port * 3)
        line_rate_train(case, port, 30, 64, 0x98 + port, False,
                        case.edge(port) + 12)
    case.control(case.end + 50, CTL_READY_CHECK, 0)
    case.finish()


def run_backpressure(seed):
    """Long preemptable frames with short ones behind them, dropped frames
    and express frames, while out_ready is held low or toggles, and once
    all of that is out, words that wait inside the block."""
    case = Case("backpressure", seed, slot_window=(2, 100000))
    for port in range(8):
        case.filter(0xA0 + port)
        case.filter(0xA8 + port, gate=10, gate_en=True)
        case.filter(0xB0 + port, max_sdu=300, sdu_en=True, meter=20 + port,
                    meter_en=True)
        case.meter(20 + port, meter_words(tc=3000, cbs=500, te=1500,
                                          ebs=200))
    case.stim.initial_gate = 0xFFFFFBFF
    case.gate(1, 0xFFFFFBFF)

    case.preempt(5, 1500, 0xA5, start=50)
    for index in range(7):
        case.preempt(5, 64, 0xA5)
    case.preempt(5, 200, 0xAD)
    case.preempt(5, 64, 0xA5)
    case.preempt(5, 400, 0xB5)
    case.preempt(5, 64, 0xA5)

    case.ready(600, READY_LOW)
    for port in range(8):
        if port == 5:
            continue
        for index in range(6):
            handle = [0xA0, 0xA8, 0xB0][index % 3] + port
            length = [1200, 64, 250][index % 3] if index < 3 else 64 + index
            at = 600 if index == 0 else None
            if (port + index) % 2:
                case.express(port, length, handle, start=at)
            else:
                sizes = case.split(length, 2) if length >= 128 else None
                case.preempt(port, length, handle, sizes=sizes, start=at)
    case.ready(1400, READY_HIGH)
    case.ready(1600, READY_LOW)
    case.ready(1700, READY_RANDOM, 30)
    start = max(case.free) + 20
    for port in range(8):
        for index in range(12):
            handle = [0xA0, 0xA8, 0xB0, 0xA0][index % 4] + port
            length = case.rng.choice([64, 65, 100, 300, 301, 700])
            at = start if index == 0 else None
            gap = case.rng.randint(0, 30)
            if case.rng.random() < 0.5:
                case.express(port, length, handle, start=at, gap=gap)
            else:
                sizes = None
                if length >= 200:
                    sizes = case.split(length, case.rng.randint(1, 3))
                case.preempt(port, length, handle, sizes=sizes, start=at,
                             gap=gap)
    case.ready(case.end - 500, READY_LOW)
    case.ready(case.end + 500, READY_HIGH)
    case.end += 800

    # runts back to back on every lane, mixed with whole frames, ask for far
    # more slots than the engine has, so the request queues fill and the
    # lanes must wait
    runt_burst(case, case.end, 40, True)

    # runts alone, with nothing behind them to push out a late verdict
    runt_burst(case, max(case.free) + 20, 30, False)

    case.end += 400
    held_buffer(case, case.end + 400)
    case.finish()


class Anchored:
    """Traffic that the bench starts from anchor 1, the first edge at which
    every output of the frames before it has been seen. The model places
    that edge at `start`. Anchors 2 and up are taken from words of frames
    at the pins."""

    def __init__(self, case, start):
        self.case = case
        self.start = start
        self.next_anchor = 2
        case.control(start, CTL_MARK, case.next_frame, 1 | 1 << 5)

    def send(self, call, *args, **kw):
        before = [len(lane) for lane in self.case.lanes]
        result = call(*args, **kw)
        for lane, count in zip(self.case.lanes, before):
            for mp in lane[count:]:
                mp["base"] = 1
                mp["time"] -= self.start
        return result

    def control(self, time, kind, value=0, anchor=1, origin=None):
        """Control entry `kind` at `time`, which the bench counts from the
        anchor and the model from `origin`."""
        origin = self.start if origin is None else origin
        self.case.control(time - origin, CTL_AFTER, value,
                          anchor | kind << 8)
        self.case.end = max(self.case.end, time)

    def gate(self, edge, value, anchor=1, origin=None):
        self.control(edge - 1, CTL_GATE, value, anchor, origin)
        self.case.stim.gates.append((edge, value))

    def ready(self, time, mode):
        self.control(time, CTL_READY, mode)

    def write(self, addr, data, time, anchor=1, origin=None):
        origin = self.start if origin is None else origin
        self.case.write(addr, data, time - origin, base=anchor,
                        window=(time, time + ACCESS_WINDOW + 10))
        self.case.end = max(self.case.end, time + ACCESS_SPAN)

    def mark(self, mp, last=True):
        """A new anchor at the first or last word of `mp`, with the model's
        edge of that word."""
        anchor = self.next_anchor
        if anchor > 15:
            raise ValueError(f"{self.case.name}: more than 15 anchors")
        self.next_anchor += 1
        self.case.control(mp.first, CTL_MARK, mp.frame,
                          anchor | int(last) << 4)
        return anchor, mp.last if last else mp.first


def held_buffer(case, start):
    """Words that wait inside the block while out_ready is low. The gate
    bit and the filter entry of a frame still belong to the edges at which
    its words were taken at the pins, and the express beats that wait go
    before the preemptable ones. Runts then end while their lookups wait,
    and each port ends its express traffic with a frame whose end marker no
    later express word pushes out."""
    block = Anchored(case, start)
    base = case.stim.gate_at(start)
    closed = base & ~(1 << 9)
    for handle in range(10):
        case.filter(handle)
    block.ready(start, READY_LOW)

    # every port holds a preemptable frame with its verdict sent and an
    # express frame received whole
    time = start + 50
    for port in range(8):
        block.send(case.preempt, port, 204, port, start=time + port)
    time = max(case.free) + 100
    for port in range(8):
        block.send(case.express, port, 154, port, start=time + port)
    time = max(case.free) + 100
    block.control(time, CTL_BUS_ORDER)
    block.ready(time, READY_HIGH)
    block.ready(time + 600, READY_LOW)
    time += 700

    # frames on gate 9 whose last word is taken at the pins as the express
    # ring or the preemptable region fills; the preemptable leads put that
    # fill in the last words of the frame
    block.write(1, filter_entry(gate=9, gate_en=True), time)
    time += ACCESS_SPAN
    port = 4
    for lead, express, length, change, opens in (
            ([("express", 64)], True, 224, 3, True),
            ([("express", 64), ("verify", 64)], True, 224, 3, True),
            ([("express", 64), ("preempt", 800), ("preempt", 745)], False,
             224, 3, True),
            ([("express", 128)], True, 160, 3, True),
            ([("express", 64), ("preempt", 800), ("preempt", 697)], False,
             272, 3, True),
            ([("express", 64)], True, 224, 20, True),
            ([("express", 64)], True, 224, 3, False)):
        block.gate(time, closed if opens else base)
        at = time + 20
        for kind, size in lead:
            if kind == "verify":
                block.send(case.verify, port, start=at)
            elif kind == "express":
                block.send(case.express, port, size, 2, start=at)
            else:
                block.send(case.preempt, port, size, 2, start=at)
            at = None
        if express:
            mp = block.send(case.express, port, length, 1)
        else:
            frame, mp = block.send(case.preempt, port, length, 1)
        anchor, edge = block.mark(mp)
        block.gate(edge + change, base if opens else closed, anchor, edge)
        block.ready(edge + 400, READY_HIGH)
        block.ready(edge + 1600, READY_LOW)
        time = edge + 1700

    # entry 5 written while the second frame waits inside the block, long
    # after its first word was taken at the pins; the preemptable leads step
    # the fill of the preemptable region across the second frame's first
    # words
    port = 2
    for lead in (0, 1496, 1504, 1512, 1520, 1528):
        if lead:
            block.send(case.preempt, port, lead, 2, start=time)
            block.send(case.preempt, port, 284, 9)
            frame, mp = block.send(case.preempt, port, 204, 5)
        else:
            block.send(case.express, port, 284, 9, start=time)
            mp = block.send(case.express, port, 204, 5)
        anchor, first = block.mark(mp, last=False)
        block.write(5, filter_entry(max_sdu=0, sdu_en=True), first + 300,
                    anchor, first)
        block.ready(first + 2300, READY_HIGH)
        time = first + 3000
        block.write(5, filter_entry(), time)
        block.ready(time + ACCESS_SPAN, READY_LOW)
        time += ACCESS_SPAN + 100

    # the gate case on the other seven ports at once. A frame of port 4 takes
    # the output register first, so that every port of the group holds the
    # same words in its gather unit and has its last word taken at the pins
    # in the same edge.
    block.gate(time, closed)
    block.send(case.express, 4, 64, 0, start=time + 20)
    for port in range(8):
        if port != 4:
            block.send(case.express, port, 64, 2, start=time + 60)
            last = block.send(case.express, port, 208, 1)
    anchor, edge = block.mark(last)
    block.gate(edge + 3, base, anchor, edge)
    block.ready(edge + 100, READY_HIGH)
    time = edge + 500

    # an express runt and a preemptable runt back to back on every port,
    # which end while their lookups wait. A frame of port 1 alone ahead of
    # them puts port 1 last in the lookup round robin, and the second turn
    # swaps the lookup slots of its runts.
    for turn in range(2):
        block.send(case.express, 1, 64, 0, start=time)
        time = case.free[1] + 20
        for port in range(8):
            block.send(case.send, port, SMD_E, case.data(2), start=time,
                       pace="full")
            block.send(case.send, port, SMD_S[0], case.data(2), gap=0,
                       pace="full")
        time = max(case.free) + 100

    # express frames past 1,536 bytes, too long on the even ports and cut
    # short by mac_sop on the odd ones
    for port in range(8):
        if port % 2:
            block.send(case.express, port, 1538, 0, cut=True,
                       start=time + port)
            block.send(case.verify, port, gap=2)
        else:
            block.send(case.express, port, 1538, 0, start=time + port)


def runt_burst(case, start, count, whole_frames):
    kinds = 5 if whole_frames else 3
    for port in range(8):
        for index in range(count):
            length = 1 + (index * 3 + port) % 20
            at = start if index == 0 else None
            kind = (index + port) % kinds
            if kind == 0:
                case.express(port, length, 0xA0 + port, start=at, gap=0,
                             pace="full", body=case.data(length))
            elif kind == 1:
                case.send(port, SMD_S[index % 4], case.data(length),
                          handle=0xA8 + port, start=at, gap=0, pace="full")
            elif kind == 2:
                case.send(port, SMD_V, case.data(length), start=at, gap=0,
                          pace="full")
            elif kind == 3:
                case.express(port, 64 + index, [0xA0, 0xA8][index % 2] + port,
                             start=at, gap=0, pace="full")
            else:
                case.preempt(port, 64 + index, [0xA8, 0xA0][index % 2] + port,
                             start=at, gap=0, pace="full")


def run_registers(seed):
    """Every region of the map, and table writes racing frames on the same
    entry and meter."""
    case = Case("registers", seed, slot_window=(2, 40))
    case.filter(0xC0)
    case.write(0x0C1, 0xFC000000 | filter_entry(max_sdu=1500, sdu_en=True))
    case.filter(0xC2, max_sdu=80, sdu_en=True)
    case.filter(0xC3, meter=70, meter_en=True)
    case.meter(70, meter_words(tc=1000, cbs=200, te=1000, ebs=200))
    case.write(METER_BASE + 4 * 71, 0x12345678)
    case.write(METER_BASE + 4 * 71 + 1, 0xFFFFFFFF)
    case.write(METER_BASE + 4 * 71 + 2, (5 << 22) | 1000)
    case.write(METER_BASE + 4 * 71 + 3, (7 << 22) | 2000)

    time = 100
    for addr in [0x103, 0x120, 0x15F, 0x160, 0x1FF, 0x400, 0xFFF, 0x100,
                 0x101, 0x102]:
        case.write(addr, 0xFFFFFFFF, time)
        time += ACCESS_SPAN
    case.write(0x000, 0x0000FFFF, time)
    case.write(0x0FF, 0x87654321, time + ACCESS_SPAN)
    time += 2 * ACCESS_SPAN
    addresses = [0x000, 0x0C1, 0x0FF, 0x100, 0x101, 0x102, 0x103, 0x110,
                 0x11F, 0x120, 0x13F, 0x15F, 0x160, 0x1A0, 0x1FF,
                 METER_BASE + 4 * 70 + 2, METER_BASE + 4 * 70 + 3,
                 METER_BASE + 4 * 71, METER_BASE + 4 * 71 + 1,
                 METER_BASE + 4 * 71 + 2, METER_BASE + 4 * 71 + 3,
                 0x400, 0x7FF, 0x800, 0xABC, 0xFFF]
    for addr in addresses:
        case.read(addr, time)
        time += ACCESS_SPAN

    # filter races: one frame starts inside the write's handshake, one
    # before it and one after it
    handle = 0xC4
    case.filter(handle, max_sdu=100, sdu_en=True)
    case.filter(0xC5)
    case.stim.initial_gate = 0xFFFFF7FF
    case.gate(1, 0xFFFFF7FF)
    for index in range(6):
        write_at = time + index * 1000
        race = case.race_id()
        entry = (filter_entry(gate=11, gate_en=True) if index % 2
                 else filter_entry(max_sdu=100, sdu_en=True))
        case.write(handle, entry, write_at, race=race)
        port = index % 6
        case.express(port, 200, handle, start=write_at - 300)
        case.express(port + 1, 200, handle, start=write_at + 20 + 10 * index)
        case.preempt(port + 2, 200, handle, start=write_at + 400)
        case.express(port, 200, 0xC5, start=write_at + 20)
    time += 6 * 1000 + 400

    # meter race: the committed bucket is replaced while a frame is metered
    case.filter(0xC6, meter=72, meter_en=True)
    case.meter(72, meter_words(tc=1000, cbs=200, te=1000, ebs=200), time)
    time += 4 * ACCESS_SPAN + 200
    race = case.race_id()
    frame_end = time + 150
    case.write(METER_BASE + 4 * 72 + 2, (200 << 22) | (100 * 256), time,
               race=race, race_windows={
                   False: (frame_end + 60, frame_end + 160),
                   True: (time, frame_end - 1)})
    case.express(3, 500, 0xC6, start=frame_end - 249, pace="full")
    case.read(METER_BASE + 4 * 72 + 3, time + 400)
    case.read(METER_BASE + 4 * 72 + 2, time + 600)
    writes_during_lookups(case, time + 1000)
    case.finish()


def writes_during_lookups(case, start):
    """First words on all eight lanes in one edge, and a write of their
    filter entry requested while their lookups queue. reg_req rises at the
    first clk_reg edge after the edge `delay` cycles past the first words,
    and the turns step that edge's phase, so it rises 1 to 5 cycles after
    them. Frames that start after the write use the new entry."""
    block = Anchored(case, start)
    plain = filter_entry()
    short = filter_entry(max_sdu=64, sdu_en=True)

    # the meter reads above run at fixed times, and the host must be idle
    # for the first write
    time = start + 800
    for turn in range(12):
        handle = 0xC8 + turn
        old, new = (plain, short) if turn % 2 == 0 else (short, plain)
        case.write(handle, old)
        for at in (time, time + 350):
            for port in range(8):
                if (port + turn) % 2:
                    mp = block.send(case.express, port, 100, handle,
                                    start=at, pace="full")
                else:
                    frame, mp = block.send(case.preempt, port, 100, handle,
                                           start=at, pace="full")
                if at == time and port == 0:
                    anchor, first = block.mark(mp, last=False)

        # the core writes at edge 6 at the earliest, so the model only
        # needs the write after the first words
        delay = turn // 3
        low = first + delay + 1
        case.write(handle, new, delay, base=anchor,
                   window=(low, low + ACCESS_WINDOW + 10))
        case.end = max(case.end, time + 350 + ACCESS_SPAN)
        time += 700


def injected_core_reset(case, time):
    """A core reset that the register host asserts during the access it
    issues at `time`."""
    case.phase += 1
    case.stim.resets.append(CoreReset(time, (time, time + 300
                                             + RESET_PASS_WINDOW),
                                      case.phase))
    ready = time + 300 + RESET_PASS_WINDOW + 20
    for port in range(8):
        case.free[port] = max(case.free[port], ready)


def run_resets(seed):
    """Each reset alone in traffic and at each phase of a register access,
    both together, accesses in the first cycle after a reset, and the meter
    timestamps after a core reset."""
    case = Case("resets", seed, slot_window=(2, 400))
    for port in range(8):
        case.filter(0xD0 + port)
        case.filter(0xD8 + port, gate=port, gate_en=True)
    case.filter(0xE0, meter=90, meter_en=True)
    case.meter(90, meter_words(cir=128, cbs=1023))

    def traffic(start, count):
        for port in range(8):
            for index in range(count):
                handle = (0xD0 if index % 2 else 0xD8) + port
                length = case.rng.choice([64, 100, 200, 600])
                at = start + port if index == 0 else None
                gap = case.rng.randint(2, 20)
                if case.rng.random() < 0.5:
                    case.express(port, length, handle, start=at, gap=gap)
                else:
                    sizes = case.split(length, 2) if length >= 128 else None
                    case.preempt(port, length, handle, sizes=sizes, start=at,
                                 gap=gap)

    # a core reset in mid-traffic, a register reset in mid-traffic, and a
    # core reset once the traffic is over
    traffic(50, 6)
    ready = case.core_reset(400)
    traffic(ready + 20, 5)
    case.control(ready + 300, CTL_REG_RESET, 0, 3)
    case.read(0x100, ready + 297, immediate=True)
    time = max(case.free) + 300
    ready = case.core_reset(time, complete=True)
    traffic(ready, 2)
    time = max(case.free) + 300

    # each reset at each phase of a write; then a read in the first cycle
    # after the reset, a second write to catch a repeated first one, and a
    # read of the identification register
    known = 0x5A5A0000
    case.write(0x040, known, time)
    time += ACCESS_SPAN
    value = 0x100
    for kind in (RESET_CORE, RESET_REG, RESET_BOTH):
        for reference, delays in ((REF_REQ_RISE, (0, 3, 6, 9, 12, 16, 20,
                                                  26, 32)),
                                  (REF_ACK_RISE, (0, 4)),
                                  (REF_REQ_FALL, (0, 6))):
            for delay in delays:
                aborted = kind != RESET_CORE
                race = case.race_id() if aborted else 0
                case.write(0x040, value, time, reset=kind,
                           reset_ref=reference, reset_delay=delay, hold=4,
                           race=race, aborted=aborted)
                if kind != RESET_REG:
                    injected_core_reset(case, time)
                    span = 300 + RESET_PASS_WINDOW + 60
                else:
                    span = 200
                case.read(0x040, time + span, immediate=True)
                case.write(0x040, known + value, time + span + ACCESS_SPAN)
                case.read(0x040, time + span + 2 * ACCESS_SPAN)
                case.read(0x100, time + span + 3 * ACCESS_SPAN)
                time += span + 4 * ACCESS_SPAN
                value += 1

    # an access in the first cycle after each reset, all at minimum length
    for kind in (CTL_CORE_RESET, CTL_REG_RESET, CTL_BOTH_RESETS):
        case.control(time, kind, 0, 3)
        if kind != CTL_REG_RESET:
            injected_core_reset(case, time)
        case.read(0x0D3, time - 3, immediate=True)
        case.read(0x100, time + 900)
        time += 1200

    # the two resets overlapping, in either order
    for first, second in ((CTL_CORE_RESET, CTL_REG_RESET),
                          (CTL_REG_RESET, CTL_CORE_RESET)):
        case.read(0x0D6, time - 3, immediate=True)
        case.control(time, first, 0, 4)
        case.control(time + 5, second, 0, 3)
        injected_core_reset(case, time)
        case.read(0x100, time + 900)
        time += 1200

    # a register reset while a meter read waits for the pass after a core
    # reset, then a read in the first cycle after it
    case.control(time, CTL_CORE_RESET, 0, 3)
    injected_core_reset(case, time)
    case.read(METER_BASE + 4 * 90 + 3, time + 40, check=False,
              reset=RESET_REG, reset_ref=REF_REQ_RISE, reset_delay=30,
              aborted=True)
    case.read(0x0D5, time + 200, immediate=True)
    case.read(0x100, time + 900)
    time += 1200

    # the first frame on a meter after a core reset has no credit for the
    # time before the reset: empty bucket, 0.5 byte a cycle, 6,000 cycles
    case.write(METER_BASE + 4 * 90 + 2, 1023 << 22, time)
    time += 6000
    ready = case.core_reset(time, complete=True)
    case.express(4, 1000, 0xE0, start=ready + 10, pace="full")
    case.finish()


def run_random(seed):
    case = Case(f"random{seed}", seed * 7919, slot_window=(2, 100000))
    rng = case.rng
    handles = []
    counted = []
    for index in range(24):
        handle = 0xE8 + index
        kind = index % 6
        if kind == 0:
            case.filter(handle)
        elif kind == 1:
            case.filter(handle, max_sdu=rng.randint(64, 900), sdu_en=True)
        elif kind == 2:
            case.filter(handle, gate=12 + index % 4, gate_en=True)
        elif kind == 3:
            case.filter(handle, meter=100 + len(counted), meter_en=True)
            counted.append(handle)
        elif kind == 4:
            case.filter(handle, meter=110, meter_en=True)
        else:
            case.filter(handle, max_sdu=1536, sdu_en=True, gate=16,
                        gate_en=True, meter=111, meter_en=True)
        handles.append(handle & 0xFF)
    for meter in range(100, 100 + len(counted)):
        case.meter(meter, meter_words(tc=rng.randint(0, 3000), cbs=300,
                                      te=rng.randint(0, 2000), ebs=200,
                                      cf=rng.random() < 0.5))
    case.meter(110, GREEN_METER)
    case.meter(111, GREEN_METER)
    case.stim.initial_gate = 0xFFFAFFFF
    case.gate(1, 0xFFFAFFFF)
    case.ready(0, READY_RANDOM, 70)

    # a meter with a counted bucket serves one port only, so that its order
    # of frames is the port's own order
    owner = {handle & 0xFF: port for port, handle in enumerate(counted)}
    for port in range(8):
        usable = [h for h in handles if owner.get(h, port) == port]
        case.free[port] = 40 + port * 5
        for index in range(40):
            choice = rng.random()
            handle = rng.choice(usable)
            gap = rng.choice([0, 2, 12, 12, 30, 80])
            if choice < 0.4:
                length = rng.choice([64, 65, 90, 128, 333, 1000, 1518])
                case.express(port, length, handle, gap=gap,
                             corrupt=rng.random() < 0.05)
            elif choice < 0.85:
                length = rng.choice([64, 66, 129, 400, 777, 1536])
                pieces = rng.randint(1, max(1, min(5, (length - 4) // 60)))
                case.preempt(port, length, handle, gap=gap,
                             sizes=case.split(length, pieces),
                             number=rng.randint(0, 3))
            elif choice < 0.92:
                case.verify(port, rng.choice([SMD_V, SMD_R]), gap=gap)
            else:
                case.send(port, SMD_C[rng.randint(0, 3)],
                          case.fragments(80)[0], gap=gap)

    # a storm of short and broken mPackets of every kind, back to back
    plain = [h for h in handles if h & 0xFF not in owner]
    start = max(case.free) + 50
    for port in range(8):
        case.free[port] = start
        for index in range(150):
            short_mpacket(case, port, rng, plain)

        # a cut mPacket ends only at the next sop
        case.express(port, 64, plain[0], gap=2)
    case.end += 300
    case.finish()


def short_mpacket(case, port, rng, handles):
    kind = rng.random()
    length = rng.choice([1, 2, 3, 4, 5, 6, 10, 30, 62, 63, 64, 65, 66, 70,
                         80])
    gap = rng.choice([0, 0, 0, 1, 2, 3, 5])
    pace = rng.choice(["full", "line"])
    err = rng.random() < 0.1
    cut = not err and length % 2 == 0 and rng.random() < 0.1
    handle = rng.choice(handles)
    kw = {"gap": gap, "pace": pace, "err": err, "cut": cut}
    if kind < 0.3:
        if length >= 5 and rng.random() < 0.7:
            payload = case.data(length - 4)
            body = payload + fcs(payload)
        else:
            body = case.data(length)
        case.express(port, length, handle, body=body, **kw)
    elif kind < 0.6:
        if length >= 5:
            payload = case.data(length - 4)
            body = payload + rng.choice([fcs, mcrc])(payload)
        else:
            body = case.data(length)
        case.send(port, SMD_S[rng.randint(0, 3)], body, handle=handle, **kw)
    elif kind < 0.8:
        case.send(port, SMD_C[rng.randint(0, 3)], case.data(length),
                  frag=rng.randint(0, 3), **kw)
    elif kind < 0.9:
        case.preempt(port, rng.choice([64, 65, 100, 130]), handle, gap=gap,
                     pace=pace)
    else:
        case.send(port, rng.choice([SMD_V, SMD_R, 11, 14]),
                  case.data(length), **kw)


def undefined_flood(case, ports, start, count):
    """One-word mPackets with an undefined SMD, back to back, to keep the
    engine busy."""
    for port in ports:
        for index in range(count):
            case.send(port, 11, case.data(2), start=start if index == 0
                      else None, gap=0, pace="full")


def run_models(seed):
    """The counterexamples of the protocol models, with their ports, handles
    and meters."""
    case = Case("models", seed, slot_window=(2, 30))
    case.stim.in_order = True
    for handle in (0x10, 0x11, 0x20, 0x21, 0x22, 0x23, 0x30, 0x31, 0x32,
                   0x40, 0x41, 0x50, 0x51):
        case.filter(handle)
    case.filter(0x60, meter=5, meter_en=True)
    case.filter(0x61, meter=5, meter_en=True)
    case.filter(0x62, meter=6, meter_en=True)

    def mpacket(check, smd, handle=0, **kw):
        payload = case.data(60)
        return case.send(port, smd, payload + check(payload), handle=handle,
                         gap=0, pace="full", **kw)

    # M1, ends in consecutive cycles at a nearly full request queue
    port = 0
    undefined_flood(case, range(1, 8), 100, 6)
    for index in range(3):
        case.send(port, 11, case.data(2), start=100 if index == 0 else None,
                  gap=0, pace="full")
    case.send(port, SMD_E, case.data(2), handle=0x21, cut=True, gap=0,
              pace="full")
    case.send(port, SMD_C[0], case.data(2), gap=0, pace="full")

    # M2, kill and start together
    port = 1
    mpacket(mcrc, SMD_S[0], 0x10, start=300)
    mpacket(fcs, SMD_S[1], 0x11)

    # M3, one-word mPackets
    port = 2
    case.send(port, SMD_E, case.data(2), handle=0x20, start=300, gap=0,
              pace="full")
    mpacket(mcrc, SMD_S[0], 0x22)
    case.send(port, SMD_S[1], case.data(2), handle=0x23, gap=0, pace="full")
    mpacket(fcs, SMD_C[1])

    # M4, second cycle held by the request queue
    port = 3
    start = max(case.free) + 100
    undefined_flood(case, [0, 1, 2, 4, 5, 6, 7], start, 6)
    case.send(port, SMD_E, case.data(2), handle=0x30, cut=True, start=start,
              gap=0, pace="full")
    mpacket(mcrc, SMD_S[0], 0x31)
    case.send(port, SMD_S[1], case.data(2), handle=0x32, gap=0, pace="full")

    # M5, silent discard after a dropped frame
    port = 4
    start = max(case.free) + 100
    payload = case.data(60)
    case.send(port, SMD_S[0], payload + bytes(4), handle=0x40, start=start,
              gap=0, pace="full")
    mpacket(mcrc, SMD_C[0], frag=0)
    mpacket(fcs, SMD_C[0], frag=1)
    mpacket(mcrc, SMD_S[1], 0x41)
    mpacket(mcrc, SMD_C[1], frag=1)
    mpacket(fcs, SMD_C[1], frag=0)

    # M6, save register across express traffic
    port = 5

    def between(index):
        case.express(port, 64, 0x51, gap=0, pace="full")
        case.verify(port, gap=0, pace="full")

    case.preempt(port, 124, 0x50, sizes=[60, 60], between=between,
                 start=start, gap=0, pace="full")

    # E1, back-to-back frames on one meter. The last port served before
    # them is port 1, so port 0 takes the first slot.
    time = max(case.free) + 200
    case.write(METER_BASE + 4 * 5, 256, time)
    case.write(METER_BASE + 4 * 5 + 1, 0, time + ACCESS_SPAN)
    case.write(METER_BASE + 4 * 5 + 3, 0, time + 2 * ACCESS_SPAN)
    case.write(METER_BASE + 4 * 5 + 2, 250 << 22, time + 3 * ACCESS_SPAN)
    end = time + 3 * ACCESS_SPAN + ACCESS_WINDOW + 1200
    case.verify(1, start=end - 600)
    for port, handle in ((0, 0x60), (1, 0x61)):
        case.preempt(port, 1000, handle, start=end - 499, pace="full")

    # E2, a frame after a register write of word 1, its end swept over 40
    # cycles from 10 cycles before the write's request
    time = end + 400
    case.write(METER_BASE + 4 * 6, 256, time)
    case.write(METER_BASE + 4 * 6 + 1, 0, time + ACCESS_SPAN)
    case.write(METER_BASE + 4 * 6 + 3, 0, time + 2 * ACCESS_SPAN)
    time += 3 * ACCESS_SPAN
    case.control(0, CTL_SWEEP, case.next_frame, 40)
    for offset in range(-10, 30):
        case.write(METER_BASE + 4 * 6 + 2, 250 << 22, time)
        case.write(METER_BASE + 4 * 6 + 1, 0, time + 1200)
        case.preempt(2, 1300, 0x62, start=time + 1200 + offset - 649,
                     pace="full")
        time += 1400
    case.finish()


RUNS = {
    "basic": run_basic,
    "workload": run_workload,
    "latency": run_latency,
    "models": run_models,
    "errors": run_errors,
    "meter": run_meter,
    "preemption": run_preemption,
    "backpressure": run_backpressure,
    "registers": run_registers,
    "resets": run_resets,
    "random1": lambda seed: run_random(1),
    "random2": lambda seed: run_random(2),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for name in args.runs:
        RUNS[name](args.seed)
        print(f"{name}: written")


if __name__ == "__main__":
    main()
