"""Self-checks of the reference model and the generated files."""

import math
import os
import re
import sys

import pytest

MODEL = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(MODEL)
CASES = os.path.join(REPO, "tests", "cases")
sys.path.insert(0, MODEL)

import gen_rom  # noqa: E402
import gen_vectors  # noqa: E402
import machine  # noqa: E402
import mme_model as model  # noqa: E402

CASE_NAMES = sorted(os.listdir(CASES)) if os.path.isdir(CASES) else []
REGS = {"DET_FLOOR": 0, "TOLERANCE": 16}


# generated files

def test_case_files_reproducible(tmp_path):
    cases, saturated = gen_vectors.build_cases()
    assert not saturated
    assert sorted(case.name for case in cases) == CASE_NAMES
    for case in cases:
        case.write(str(tmp_path))
        for name in ("table.hex", "regs.hex", "steps.hex", "summary.txt"):
            with open(tmp_path / case.name / name, "rb") as fresh, \
                    open(os.path.join(CASES, case.name, name), "rb") as committed:
                assert fresh.read() == committed.read(), f"{case.name}/{name} differs"


def test_rom_files_reproducible():
    for path, text in gen_rom.render().items():
        with open(os.path.join(REPO, path), newline="") as handle:
            assert handle.read() == text, f"{path} differs from its generator"


@pytest.mark.parametrize("case", CASE_NAMES)
def test_case_replays(case):
    lines = 0
    for _, fields, details in model.run_case(os.path.join(CASES, case)):
        lines += 1
        assert fields["result"] == details["result"]
        assert fields["iterations"] == details["iterations"]
        assert fields["det_skip"] == details["det_skip"]
        assert fields["clamp"] == details["clamp"]
        assert fields["nonconverged"] == details["nonconverged"]
    assert lines > 0


def test_case_file_format():
    for case in CASE_NAMES:
        folder = os.path.join(CASES, case)
        table, regs, steps = model.load_case(folder)
        assert len(table) == model.TABLE_WORDS
        with open(os.path.join(folder, "regs.hex")) as handle:
            last = [line.strip() for line in handle if line.strip()][-1]
        assert last == "ffff00000000"
        with open(os.path.join(folder, "steps.hex")) as handle:
            body = [line.strip() for line in handle if not line.startswith("//")]
        assert body and all(re.fullmatch(r"[0-9a-f]{40}", line) for line in body)
        assert all(line >> 159 == 0 for line in steps)


# numerics

def test_sincos_quadrant_symmetry():
    assert model.SINE_TABLE[0] == 0 and model.SINE_TABLE[256] == 16384
    for phi in range(0, 65536):
        cos, sin = model.sincos(phi)
        assert model.sincos((phi + 16384) & 0xFFFF) == (-sin, cos)
        assert abs(cos - 16384 * math.cos(2 * math.pi * (phi & ~63) / 65536)) <= 0.5
        assert abs(sin - 16384 * math.sin(2 * math.pi * (phi & ~63) / 65536)) <= 0.5


def test_reciprocal_range():
    table = model.RECIP_TABLE
    assert len(table) == 128
    assert table[0] == 65281 and table[-1] == 32832
    assert all(later < earlier for earlier, later in zip(table, table[1:]))
    for idx, value in enumerate(table):
        assert abs(value * (257 + 2 * idx) - 2 ** 24) <= (257 + 2 * idx) // 2 + 1


def linear_table(slope_d, slope_q):
    """Flux rising linearly along each axis, in coefficient LSB per grid unit."""
    table = [0] * model.TABLE_WORDS
    for a in range(8):
        for b in range(16):
            low = (slope_d * a) & 0xFFFF
            high = (slope_q * b) & 0xFFFF
            table[model.table_address(a, b, 0)] = (high << 16) | low
    return table


def test_large_correction_not_wrapped():
    # A flat table (16 LSB per grid unit) asks for far more than 16 grid units.
    table = linear_table(16, 16)
    terms = model.basis(0)
    xd, xq = 3 << 15, 5 << 15
    target = 300 * 64
    info = model.newton_iteration(table, terms, xd, xq, target, -target, REGS)
    assert not info["skip"]
    assert info["delta_d"] > 16 * 65536
    assert info["delta_q"] < -16 * 65536
    exact_d = 65536 * info["nd"] / info["det"]
    exact_q = 65536 * info["nq"] / info["det"]
    assert abs(info["delta_d"] - exact_d) < 0.01 * abs(exact_d)
    assert abs(info["delta_q"] - exact_q) < 0.01 * abs(exact_q)


def test_clamp_at_top_and_bottom():
    table = linear_table(16, 16)
    terms = model.basis(0)
    info = model.newton_iteration(table, terms, 6 << 16, 14 << 16, 2 ** 23 - 1, 2 ** 23 - 1, REGS)
    assert info["delta_d"] > 0 and info["delta_q"] > 0
    assert info["xd_next"] == 7 * 65536 - 1
    assert info["xq_next"] == 15 * 65536 - 1
    assert info["clamped"]
    info = model.newton_iteration(table, terms, 1 << 16, 1 << 16, -2 ** 23, -2 ** 23, REGS)
    assert info["xd_next"] == 0 and info["xq_next"] == 0 and info["clamped"]


def test_determinant_floor_is_inclusive():
    table = linear_table(4096, 4096)
    terms = model.basis(0)
    info = model.newton_iteration(table, terms, 1 << 16, 1 << 16, 0, 0, REGS)
    m = abs(info["det"])
    assert m % 65536 == 0
    at_floor = model.newton_iteration(table, terms, 1 << 16, 1 << 16, 0, 0, {"DET_FLOOR": m >> 16, "TOLERANCE": 16})
    below_floor = model.newton_iteration(table, terms, 1 << 16, 1 << 16, 0, 0, {"DET_FLOOR": (m >> 16) - 1, "TOLERANCE": 16})
    assert at_floor["skip"] and not below_floor["skip"]


# machine and workload

def test_register_values():
    values = machine.register_values()
    assert values == {"VOLT_GAIN": 4295, "RES_GAIN": 2749, "ID_MIN": -9600, "ID_STEP": 1600,
                      "IQ_MIN": -12000, "IQ_STEP": 1600}


def test_workload_converges():
    steps = 0
    for _, fields, details in model.run_case(os.path.join(CASES, "workload")):
        steps += 1
        assert 1 <= details["iterations"] <= 3
        assert not details["nonconverged"] and not details["det_skip"] and not details["clamp"]
        out = details["output"]
        assert -9600 < out["id"] < 1600 and -12000 < out["iq"] < 12000
        xd, xq = details["estimate"]
        assert 0 < xd < model.EST_D_MAX and 0 < xq < model.EST_Q_MAX
    assert steps >= 400
    with open(os.path.join(CASES, "workload", "summary.txt")) as handle:
        summary = handle.read()
    error = float(re.search(r"max phase current error\s+([-0-9.naif]+) A", summary).group(1))
    assert math.isfinite(error) and error < 5.0


# register sweep

SWEEP_NAMES = [name for name in CASE_NAMES if name.startswith("register_sweep_")]


def bits_missing(values, width):
    ones = 0
    zeros = 0
    for value in values:
        ones |= value & ((1 << width) - 1)
        zeros |= ~value & ((1 << width) - 1)
    return [bit for bit in range(width) if not (ones >> bit & 1 and zeros >> bit & 1)]


def test_register_sweep_toggles_every_operand_bit():
    assert len(SWEEP_NAMES) >= 4
    operands = {}
    registers = {}
    for case in SWEEP_NAMES:
        _, regs, _ = model.load_case(os.path.join(CASES, case))
        for address, data in regs:
            registers.setdefault(model.ADDRESS_NAMES[address], []).append(data)
        for _, _, details in model.run_case(os.path.join(CASES, case)):
            front = details["front"]
            out = details["output"]
            first = details["newton"][0]
            values = {
                "2va-vb-vc": 2 * front["va"] - front["vb"] - front["vc"], "vb-vc": front["vb"] - front["vc"],
                "valpha": front["valpha"], "vbeta": front["vbeta"], "vd": front["vd"], "vq": front["vq"],
                "speed": front["speed"], "w": front["w"], "psi_d": front["psi_d"], "psi_q": front["psi_q"],
                "xd_start": first["xd"], "xq_start": first["xq"],
                "id_prev": front["id_prev"], "iq_prev": front["iq_prev"],
                "xd_final": details["estimate"][0], "xq_final": details["estimate"][1],
                "id": out["id"], "iq": out["iq"], "ialpha": out["ialpha"], "ibeta": out["ibeta"],
            }
            for name, value in values.items():
                operands.setdefault(name, []).append(value)
    widths = {"2va-vb-vc": 18, "vb-vc": 18, "valpha": 18, "vbeta": 18, "vd": 18, "vq": 18, "speed": 16,
              "w": 19, "psi_d": 24, "psi_q": 24, "xd_start": 19, "xq_start": 20, "id_prev": 16, "iq_prev": 16,
              "xd_final": 19, "xq_final": 20, "id": 16, "iq": 16, "ialpha": 18, "ibeta": 18}
    for name, width in widths.items():
        assert bits_missing(operands[name], width) == [], name
    for name in ("VOLT_GAIN", "RES_GAIN", "ID_MIN", "ID_STEP", "IQ_MIN", "IQ_STEP"):
        assert bits_missing(registers[name], 16) == [], name
        assert any(value & 0xFFFF == 0xFFFF for value in registers[name]) or name.endswith("_MIN"), name
        assert sum(value & 1 for value in registers[name]) >= 4, name
    assert {32767, -32768} <= set(operands["speed"])
    assert max(operands["2va-vb-vc"]) > 124000 and min(operands["2va-vb-vc"]) < -124000


def test_register_sweep_iterations_vary():
    counts = [0, 0, 0]
    for case in SWEEP_NAMES:
        for _, fields, _ in model.run_case(os.path.join(CASES, case)):
            counts[fields["iterations"] - 1] += 1
            assert fields["voltage_supplied"] and fields["angle_supplied"]
    assert min(counts) > 0
