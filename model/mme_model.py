#!/usr/bin/env python3
"""Bit-exact reference model of the mme_engine step."""

import math
import os
import sys

SINE_TABLE = [int(math.floor(16384 * math.sin(2 * math.pi * n / 1024) + 0.5)) for n in range(257)]
RECIP_TABLE = [(2 ** 25 // (257 + 2 * idx) + 1) // 2 for idx in range(128)]

EST_D_MAX = 7 * 65536 - 1
EST_Q_MAX = 15 * 65536 - 1
MAX_ITERATIONS = 3
TABLE_WORDS = 2048

# register map: name -> (address, field bits, signed)
REGISTERS = {
    "CONTROL": (0x000, 1, False),
    "VOLT_GAIN": (0x008, 16, False),
    "RES_GAIN": (0x00C, 16, False),
    "ID_MIN": (0x010, 16, True),
    "ID_STEP": (0x014, 16, False),
    "IQ_MIN": (0x018, 16, True),
    "IQ_STEP": (0x01C, 16, False),
    "TOLERANCE": (0x020, 16, False),
    "DET_FLOOR": (0x024, 16, False),
    "INIT_FLUX_D": (0x028, 24, True),
    "INIT_FLUX_Q": (0x02C, 24, True),
    "INIT_EST_D": (0x030, 19, False),
    "INIT_EST_Q": (0x034, 20, False),
}
COUNTERS = {
    "STEP_COUNT": 0x040,
    "VOLTAGE_UNDERRUNS": 0x044,
    "ANGLE_UNDERRUNS": 0x048,
    "OVERRUNS": 0x04C,
    "RESULT_DROPS": 0x050,
    "DET_SKIPS": 0x054,
    "CLAMPS": 0x058,
    "NONCONVERGED": 0x05C,
}
ADDRESS_NAMES = {address: name for name, (address, _, _) in REGISTERS.items()}
ADDRESS_NAMES.update({address: name for name, address in COUNTERS.items()})
TABLE_BASE = 0x2000


# integer helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# sine table and basis

def sincos(phi):
    quadrant = (phi >> 14) & 3
    n = (phi >> 6) & 0xFF
    s0 = SINE_TABLE[n]
    c0 = SINE_TABLE[256 - n]
    if quadrant == 0:
        return c0, s0
    if quadrant == 1:
        return -s0, c0
    if quadrant == 2:
        return -c0, -s0
    return s0, -c0


def basis(theta):
    c1, s1 = sincos((6 * theta) & 0xFFFF)
    terms = [16384, c1, s1]
    ck, sk = c1, s1
    for _ in range(2, 6):
        ck, sk = (sat((ck * c1 - sk * s1) >> 14, 16),
                  sat((sk * c1 + ck * s1) >> 14, 16))
        terms += [ck, sk]
    return terms


# front end

def unpack_voltage(word):
    return signed(word, 16), signed(word >> 16, 16), signed(word >> 32, 16)


def unpack_angle(word):
    return word & 0xFFFF, signed(word >> 16, 16)


def amps(xd, xq, regs):
    id_ = sat(regs["ID_MIN"] + ((xd * regs["ID_STEP"]) >> 16), 16)
    iq = sat(regs["IQ_MIN"] + ((xq * regs["IQ_STEP"]) >> 16), 16)
    return id_, iq


def front_end(voltage_word, angle_word, psi_d, psi_q, xd, xq, regs):
    va, vb, vc = unpack_voltage(voltage_word)
    theta, speed = unpack_angle(angle_word)
    cos_t, sin_t = sincos(theta)
    valpha = ((2 * va - vb - vc) * 21845) >> 16
    vbeta = ((vb - vc) * 37837) >> 16
    vd = sat((valpha * cos_t + vbeta * sin_t) >> 14, 18)
    vq = sat((vbeta * cos_t - valpha * sin_t) >> 14, 18)
    id_prev, iq_prev = amps(xd, xq, regs)
    w = (speed * 25736) >> 12
    volt_gain = regs["VOLT_GAIN"]
    res_gain = regs["RES_GAIN"]
    psi_d_new = sat(psi_d + rnd(vd * volt_gain, 16) - rnd(id_prev * res_gain, 20) + rnd(psi_q * w, 24), 24)
    psi_q_new = sat(psi_q + rnd(vq * volt_gain, 16) - rnd(iq_prev * res_gain, 20) - rnd(psi_d * w, 24), 24)
    return {
        "va": va, "vb": vb, "vc": vc, "theta": theta, "speed": speed,
        "cos_t": cos_t, "sin_t": sin_t, "valpha": valpha, "vbeta": vbeta,
        "vd": vd, "vq": vq, "id_prev": id_prev, "iq_prev": iq_prev, "w": w,
        "psi_d": psi_d, "psi_q": psi_q, "psi_d_new": psi_d_new, "psi_q_new": psi_q_new,
    }


# coefficient store

def table_address(a, b, word):
    return (16 * a + b) * 16 + word


def halves(table, a, b, word):
    value = table[table_address(a, b, word)]
    return signed(value, 16), signed(value >> 16, 16)


def flux_corner(table, terms, a, b):
    acc_d = 0
    acc_q = 0
    for word in range(11):
        low, high = halves(table, a, b, word)
        acc_d += low * terms[word]
        acc_q += high * terms[word]
    return sat(acc_d >> 8, 24), sat(acc_q >> 8, 24)


def torque_corner(table, terms, a, b):
    acc = 0
    for j in range(5):
        low, high = halves(table, a, b, 11 + j)
        acc += low * terms[2 * j] + high * terms[2 * j + 1]
    return sat(acc >> 8, 24)


# interpolation and solve

def interp(v00, v10, v01, v11, wd, wq):
    e0 = v00
    e1 = sat(v10 - v00, 20)
    e2 = sat(v01 - v00, 20)
    e3 = sat(v11 - v10 - v01 + v00, 20)
    gd = sat(e1 + ((e3 * wq) >> 12), 20)
    gq = sat(e2 + ((e3 * wd) >> 12), 20)
    value = e0 + ((e1 * wd) >> 12) + ((gq * wq) >> 12)
    return value, gd, gq, (e0, e1, e2, e3)


def cell(xd, xq):
    return xd >> 16, xq >> 16, (xd & 0xFFFF) >> 4, (xq & 0xFFFF) >> 4


CORNERS = ((0, 0), (1, 0), (0, 1), (1, 1))


def newton_iteration(table, terms, xd, xq, psi_d_new, psi_q_new, regs):
    i, j, wd, wq = cell(xd, xq)
    flux = [flux_corner(table, terms, i + da, j + dq) for da, dq in CORNERS]
    fd_corners = [f[0] for f in flux]
    fq_corners = [f[1] for f in flux]
    fd, a, b, ed = interp(*fd_corners, wd, wq)
    fq, c, d, eq = interp(*fq_corners, wd, wq)
    rd = sat(psi_d_new - fd, 24)
    rq = sat(psi_q_new - fq, 24)
    det = a * d - b * c
    nd = d * rd - b * rq
    nq = a * rq - c * rd
    m = abs(det)
    info = {
        "xd": xd, "xq": xq, "i": i, "j": j, "wd": wd, "wq": wq,
        "fd_corners": fd_corners, "fq_corners": fq_corners, "ed": ed, "eq": eq,
        "fd": fd, "fq": fq, "a": a, "b": b, "c": c, "d": d,
        "rd": rd, "rq": rq, "det": det, "nd": nd, "nq": nq,
        "skip": False, "converged": False, "clamped": False,
    }
    if m < (1 << 15) or m <= regs["DET_FLOOR"] << 16:
        info.update(skip=True, xd_next=xd, xq_next=xq)
        return info

    p = m.bit_length() - 1
    idx = (m >> (p - 7)) & 0x7F
    reciprocal = RECIP_TABLE[idx]
    s = p - 15
    vd_ = sat(nd >> s, 24)
    vq_ = sat(nq >> s, 24)
    if det < 0:
        vd_ = sat(-vd_, 24)
        vq_ = sat(-vq_, 24)
    delta_d = (vd_ * reciprocal) >> 15
    delta_q = (vq_ * reciprocal) >> 15
    tolerance = regs["TOLERANCE"]
    converged = abs(delta_d) < tolerance and abs(delta_q) < tolerance
    xd_next = clamp(xd + delta_d, 0, EST_D_MAX)
    xq_next = clamp(xq + delta_q, 0, EST_Q_MAX)
    clamped = xd + delta_d != xd_next or xq + delta_q != xq_next
    info.update(
        p=p, idx=idx, RT=reciprocal, s=s, vd_=vd_, vq_=vq_,
        delta_d=delta_d, delta_q=delta_q, converged=converged, clamped=clamped,
        xd_next=xd_next, xq_next=xq_next)
    return info


# output stage

def output(table, terms, xd, xq, cos_t, sin_t, regs):
    i, j, wd, wq = cell(xd, xq)
    torque_corners = [torque_corner(table, terms, i + da, j + dq) for da, dq in CORNERS]
    torque_value, _, _, et = interp(*torque_corners, wd, wq)
    torque = sat(torque_value, 24)
    id_, iq = amps(xd, xq, regs)
    ialpha = (id_ * cos_t - iq * sin_t) >> 14
    ibeta = (id_ * sin_t + iq * cos_t) >> 14
    ia = sat(ialpha, 16)
    ib = sat((-ialpha * 32768 + ibeta * 56756) >> 16, 16)
    ic = sat((-ialpha * 32768 - ibeta * 56756) >> 16, 16)
    word = ((torque & 0xFFFFFF) << 48) | ((ic & 0xFFFF) << 32) | ((ib & 0xFFFF) << 16) | (ia & 0xFFFF)
    return {
        "torque_corners": torque_corners, "et": et, "torque_value": torque_value, "torque": torque,
        "id": id_, "iq": iq, "ialpha": ialpha, "ibeta": ibeta,
        "ia": ia, "ib": ib, "ic": ic, "result": word,
    }


def pack_voltage(va, vb, vc):
    return ((vc & 0xFFFF) << 32) | ((vb & 0xFFFF) << 16) | (va & 0xFFFF)


def pack_angle(theta, speed):
    return ((speed & 0xFFFF) << 16) | (theta & 0xFFFF)


def unpack_result(word):
    return {
        "ia": signed(word, 16), "ib": signed(word >> 16, 16),
        "ic": signed(word >> 32, 16), "torque": signed(word >> 48, 24),
    }


# engine

class Engine:
    """Core-domain state, registers and counters as seen by a step."""

    def __init__(self, table=None):
        self.table = list(table) if table is not None else [0] * TABLE_WORDS
        self.reset()

    def reset(self):
        self.regs = {name: 0 for name in REGISTERS}
        self.counters = {name: 0 for name in COUNTERS}
        self.running = False
        self.load_pending = False
        self.psi_d = 0
        self.psi_q = 0
        self.xd = 0
        self.xq = 0
        self.last_voltage = 0
        self.last_angle = 0
        self.result_full = False
        self.result_word = 0

    def _count(self, name, amount=1):
        if amount:
            self.counters[name] = min(0xFFFF, self.counters[name] + amount)

    def write(self, address, data):
        """APB write; returns False where the bus ends with an error."""
        if TABLE_BASE <= address < TABLE_BASE + 4 * TABLE_WORDS:
            if self.running or address & 3:
                return False
            self.table[(address - TABLE_BASE) >> 2] = data & 0xFFFFFFFF
            return True
        name = ADDRESS_NAMES.get(address)
        if name is None:
            return False
        if name == "CONTROL":
            self.set_run(bool(data & 1))
            return True
        if self.running:
            return False
        if name in COUNTERS:
            self.counters[name] = 0
            return True
        _, bits, is_signed = REGISTERS[name]
        self.regs[name] = signed(data, bits) if is_signed else data & ((1 << bits) - 1)
        return True

    def set_run(self, run):
        # Steps in this model are atomic, so every call lands on a step boundary.
        if run and not self.running:
            self.load_pending = True
        self.regs["CONTROL"] = int(run)
        self.running = run

    def step(self, voltage_word=None, angle_word=None, result_taken=True):
        """One accepted step; a word of None is an underrun and reuses the last one."""
        if not self.running:
            raise RuntimeError("step while halted")
        if result_taken:
            self.result_full = False

        voltage_underrun = voltage_word is None
        angle_underrun = angle_word is None
        if voltage_underrun:
            voltage_word = self.last_voltage
        if angle_underrun:
            angle_word = self.last_angle
        self.last_voltage = voltage_word
        self.last_angle = angle_word

        loaded = self.load_pending
        if loaded:
            self.psi_d = self.regs["INIT_FLUX_D"]
            self.psi_q = self.regs["INIT_FLUX_Q"]
            self.xd = clamp(self.regs["INIT_EST_D"], 0, EST_D_MAX)
            self.xq = clamp(self.regs["INIT_EST_Q"], 0, EST_Q_MAX)
            self.load_pending = False

        # front end and basis
        front = front_end(voltage_word, angle_word, self.psi_d, self.psi_q, self.xd, self.xq, self.regs)
        terms = basis(front["theta"])

        # newton iterations
        iterations = []
        xd, xq = self.xd, self.xq
        for number in range(1, MAX_ITERATIONS + 1):
            info = newton_iteration(self.table, terms, xd, xq, front["psi_d_new"], front["psi_q_new"], self.regs)
            info["number"] = number
            iterations.append(info)
            xd, xq = info["xd_next"], info["xq_next"]
            if info["skip"] or info["converged"]:
                break
        last = iterations[-1]
        nonconverged = len(iterations) == MAX_ITERATIONS and not last["skip"] and not last["converged"]

        # torque pass and output
        out = output(self.table, terms, xd, xq, front["cos_t"], front["sin_t"], self.regs)

        # state and counters
        self.psi_d = front["psi_d_new"]
        self.psi_q = front["psi_q_new"]
        self.xd, self.xq = xd, xq
        skips = sum(info["skip"] for info in iterations)
        clamps = sum(info["clamped"] for info in iterations)
        dropped = self.result_full
        if not dropped:
            self.result_full = True
            self.result_word = out["result"]
        self._count("STEP_COUNT")
        self._count("VOLTAGE_UNDERRUNS", int(voltage_underrun))
        self._count("ANGLE_UNDERRUNS", int(angle_underrun))
        self._count("RESULT_DROPS", int(dropped))
        self._count("DET_SKIPS", skips)
        self._count("CLAMPS", clamps)
        self._count("NONCONVERGED", int(nonconverged))

        return {
            "result": out["result"], "iterations": len(iterations),
            "det_skip": skips > 0, "clamp": clamps > 0, "nonconverged": nonconverged,
            "converged": last["converged"], "dropped": dropped,
            "voltage_underrun": voltage_underrun, "angle_underrun": angle_underrun,
            "voltage_word": voltage_word, "angle_word": angle_word, "loaded": loaded,
            "front": front, "basis": terms, "newton": iterations, "output": out,
            "estimate": (xd, xq),
        }


# case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def load_case(folder):
    table = read_hex(os.path.join(folder, "table.hex"))
    regs = []
    for value in read_hex(os.path.join(folder, "regs.hex")):
        address, data = value >> 32, value & 0xFFFFFFFF
        if address == 0xFFFF:
            break
        regs.append((address, data))
    steps = read_hex(os.path.join(folder, "steps.hex"))
    return table, regs, steps


def step_fields(line):
    return {
        "voltage_word": line & ((1 << 48) - 1),
        "angle_word": (line >> 48) & 0xFFFFFFFF,
        "result": (line >> 80) & ((1 << 72) - 1),
        "iterations": (line >> 152) & 3,
        "det_skip": (line >> 154) & 1,
        "clamp": (line >> 155) & 1,
        "nonconverged": (line >> 156) & 1,
        "voltage_supplied": (line >> 157) & 1,
        "angle_supplied": (line >> 158) & 1,
    }


def run_case(folder, stop=None):
    """Replays a case folder; yields (index, fields, details) per step."""
    table, regs, steps = load_case(folder)
    engine = Engine(table)
    for address, data in regs:
        if not engine.write(address, data):
            raise ValueError(f"register write refused at 0x{address:04x}")
    engine.set_run(True)
    for index, line in enumerate(steps):
        fields = step_fields(line)
        details = engine.step(
            fields["voltage_word"] if fields["voltage_supplied"] else None,
            fields["angle_word"] if fields["angle_supplied"] else None)
        yield index, fields, details
        if stop is not None and index >= stop:
            return


# trace

def show(name, value, bits, indent="  "):
    hex_digits = (bits + 3) // 4
    print(f"{indent}{name:<14} {value:>16d}  0x{value & ((1 << bits) - 1):0{hex_digits}x}")


def trace(details):
    front = details["front"]
    print(f"step words: voltage 0x{details['voltage_word']:012x} angle 0x{details['angle_word']:08x}"
          f"{'  (voltage underrun)' if details['voltage_underrun'] else ''}"
          f"{'  (angle underrun)' if details['angle_underrun'] else ''}"
          f"{'  (initial load)' if details['loaded'] else ''}")
    print("front end")
    for name, bits in (("va", 16), ("vb", 16), ("vc", 16), ("theta", 16), ("speed", 16),
                       ("cos_t", 16), ("sin_t", 16), ("valpha", 18), ("vbeta", 18), ("vd", 18), ("vq", 18),
                       ("id_prev", 16), ("iq_prev", 16), ("w", 19), ("psi_d", 24), ("psi_q", 24),
                       ("psi_d_new", 24), ("psi_q_new", 24)):
        show(name, front[name], bits)
    print("basis")
    for index, value in enumerate(details["basis"]):
        show(f"b[{index}]", value, 16)
    for info in details["newton"]:
        print(f"iteration {info['number']}: cell ({info['i']}, {info['j']})")
        show("xd", info["xd"], 19)
        show("xq", info["xq"], 20)
        show("wd", info["wd"], 12)
        show("wq", info["wq"], 12)
        for corner, (da, dq) in enumerate(CORNERS):
            show(f"Fd P{da}{dq}", info["fd_corners"][corner], 24)
            show(f"Fq P{da}{dq}", info["fq_corners"][corner], 24)
        for axis, terms in (("d", info["ed"]), ("q", info["eq"])):
            for index, value in enumerate(terms):
                show(f"e{index} {axis}", value, 24 if index == 0 else 20)
        for name, bits in (("fd", 26), ("fq", 26), ("a", 20), ("b", 20), ("c", 20), ("d", 20),
                           ("rd", 24), ("rq", 24), ("det", 41), ("nd", 46), ("nq", 46)):
            show(name, info[name], bits)
        if info["skip"]:
            print("  determinant floor: update skipped")
            continue
        for name, bits in (("p", 8), ("idx", 7), ("RT", 16), ("s", 8), ("vd_", 24), ("vq_", 24),
                           ("delta_d", 25), ("delta_q", 25), ("xd_next", 19), ("xq_next", 20)):
            show(name, info[name], bits)
        print(f"  converged {int(info['converged'])}  clamped {int(info['clamped'])}")
    out = details["output"]
    print("torque pass and output")
    for corner, (da, dq) in enumerate(CORNERS):
        show(f"T P{da}{dq}", out["torque_corners"][corner], 24)
    for index, value in enumerate(out["et"]):
        show(f"e{index} t", value, 24 if index == 0 else 20)
    for name, bits in (("torque_value", 26), ("torque", 24), ("id", 16), ("iq", 16),
                       ("ialpha", 18), ("ibeta", 18), ("ia", 16), ("ib", 16), ("ic", 16)):
        show(name, out[name], bits)
    print(f"result 0x{details['result']:018x}  iterations {details['iterations']}"
          f"  skip {int(details['det_skip'])}  clamp {int(details['clamp'])}"
          f"  nonconverged {int(details['nonconverged'])}")


def main(argv):
    if len(argv) != 4 or argv[1] != "trace":
        print("usage: mme_model.py trace CASE STEP   (STEP counts from 0)", file=sys.stderr)
        return 2
    case, wanted = argv[2], int(argv[3])
    folder = case if os.path.isdir(case) else os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", case)
    for index, fields, details in run_case(folder, stop=wanted):
        if index == wanted:
            trace(details)
            expected = (fields["result"], fields["iterations"], fields["det_skip"],
                        fields["clamp"], fields["nonconverged"])
            actual = (details["result"], details["iterations"], int(details["det_skip"]),
                      int(details["clamp"]), int(details["nonconverged"]))
            if expected != actual:
                print(f"MISMATCH against steps.hex: file {expected} model {actual}")
                return 1
            return 0
    print(f"case {case} has no step {wanted}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
