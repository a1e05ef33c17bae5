"""Synthetic interior permanent-magnet machine used for the coefficient tables and test runs.

The machine has 4 pole pairs, a magnet flux of 0.1 Wb and a stator resistance of
10 mohm. Its flux comes from a co-energy, so the two axes are reciprocal:

    W(id, iq) = psi_m id + Ld0 Isd^2 (sqrt(1 + (id/Isd)^2) - 1)
                         + Lq0 Isq^2 (sqrt(1 + (iq/Isq)^2) - 1) - k psi_m id iq^2 / Iref^2

    psi_d = psi_m + Ld0 id / sqrt(1 + (id/Isd)^2) - k psi_m iq^2 / Iref^2
    psi_q = Lq0 iq / sqrt(1 + (iq/Isq)^2) - 2 k psi_m id iq / Iref^2

with Ld0 = 0.2 mH, Lq0 = 0.4 mH, Isd = 800 A, Isq = 350 A, k = 0.05 and Iref = 750 A.
Each axis flux therefore saturates softly with its own current, and the magnet flux
drops by 5 % at full q current (cross saturation).

Slot and magnet harmonics are added over electrical angle theta at orders h = 6, 12,
18, 24 and 30. On the flux, harmonic h adds

    (F0[h] + F1[h] |i| / Iref) * cos(h theta + h phi)   on the d axis
    (F0[h] + F1[h] |i| / Iref) * sin(h theta + h phi)   on the q axis

with |i| the current magnitude, phi = 2 degrees, F0 = 0.2, 0.1, 0.05, 0.03, 0.02 mWb
(no load) and F1 = 1.5, 0.75, 0.4, 0.25, 0.15 mWb (load). The torque is
T = 1.5 p (psi_d iq - psi_q id) of the mean flux plus a ripple of

    (G0[h] + G1[h] |T|) * cos(h theta + h phi_t)

with phi_t = 5 degrees, G0 = 1.5, 0.8, 0.4, 0.2, 0.1 N m and G1 = 2, 1, 0.5, 0.25,
0.1 %. The torque words hold DC and orders 6 to 24 only, so the 30th order is left out
of the table and shows up as a model error of up to 0.1 N m plus 0.1 %.
"""

import math

POLE_PAIRS = 4
MAGNET_FLUX = 0.1
LD0 = 0.2e-3
LQ0 = 0.4e-3
SATURATION_D = 800.0
SATURATION_Q = 350.0
CROSS = 0.05
CURRENT_REF = 750.0
RESISTANCE = 0.010
STEP_TIME = 1e-6

ORDERS = (6, 12, 18, 24, 30)
FLUX_RIPPLE_NO_LOAD = (0.2e-3, 0.1e-3, 0.05e-3, 0.03e-3, 0.02e-3)
FLUX_RIPPLE_LOAD = (1.5e-3, 0.75e-3, 0.4e-3, 0.25e-3, 0.15e-3)
FLUX_PHASE = math.radians(2.0)
TORQUE_RIPPLE_NO_LOAD = (1.5, 0.8, 0.4, 0.2, 0.1)
TORQUE_RIPPLE_LOAD = (0.02, 0.01, 0.005, 0.0025, 0.001)
TORQUE_PHASE = math.radians(5.0)

# grid
ID_GRID = [-600.0 + 100.0 * a for a in range(8)]
IQ_GRID = [-750.0 + 100.0 * b for b in range(16)]

# fixed-point units
FLUX_LSB = 2.0 ** -22
COEF_FLUX_LSB = 2.0 ** -16
COEF_TORQUE_LSB = 2.0 ** -6
TORQUE_LSB = 2.0 ** -12
CURRENT_LSB = 2.0 ** -4
VOLTAGE_LSB = 1.0 / 64
SPEED_LSB = 2.0 ** -24
FIT_SAMPLES = 360


def mean_flux(id_, iq):
    psi_d = (MAGNET_FLUX + LD0 * id_ / math.sqrt(1 + (id_ / SATURATION_D) ** 2)
             - CROSS * MAGNET_FLUX * iq * iq / CURRENT_REF ** 2)
    psi_q = (LQ0 * iq / math.sqrt(1 + (iq / SATURATION_Q) ** 2)
             - 2 * CROSS * MAGNET_FLUX * id_ * iq / CURRENT_REF ** 2)
    return psi_d, psi_q


def mean_torque(id_, iq):
    psi_d, psi_q = mean_flux(id_, iq)
    return 1.5 * POLE_PAIRS * (psi_d * iq - psi_q * id_)


def flux(id_, iq, theta):
    """Flux linkage (Wb) at electrical angle theta (rad)."""
    psi_d, psi_q = mean_flux(id_, iq)
    load = math.hypot(id_, iq) / CURRENT_REF
    for order, no_load, per_load in zip(ORDERS, FLUX_RIPPLE_NO_LOAD, FLUX_RIPPLE_LOAD):
        amplitude = no_load + per_load * load
        angle = order * (theta + FLUX_PHASE)
        psi_d += amplitude * math.cos(angle)
        psi_q += amplitude * math.sin(angle)
    return psi_d, psi_q


def torque(id_, iq, theta):
    mean = mean_torque(id_, iq)
    value = mean
    for order, no_load, per_load in zip(ORDERS, TORQUE_RIPPLE_NO_LOAD, TORQUE_RIPPLE_LOAD):
        value += (no_load + per_load * abs(mean)) * math.cos(order * (theta + TORQUE_PHASE))
    return value


def jacobian(id_, iq, theta, step=1e-3):
    d_plus, q_plus = flux(id_ + step, iq, theta)
    d_minus, q_minus = flux(id_ - step, iq, theta)
    d_up, q_up = flux(id_, iq + step, theta)
    d_down, q_down = flux(id_, iq - step, theta)
    return ((d_plus - d_minus) / (2 * step), (d_up - d_down) / (2 * step),
            (q_plus - q_minus) / (2 * step), (q_up - q_down) / (2 * step))


def current(psi_d, psi_q, theta, guess=(0.0, 0.0)):
    """Current (A) that gives the flux (Wb) at theta, by Newton on the continuous machine."""
    id_, iq = guess
    for _ in range(50):
        fd, fq = flux(id_, iq, theta)
        rd, rq = psi_d - fd, psi_q - fq
        a, b, c, d = jacobian(id_, iq, theta)
        det = a * d - b * c
        step_d = (d * rd - b * rq) / det
        step_q = (a * rq - c * rd) / det
        id_ += step_d
        iq += step_q
        if abs(step_d) < 1e-9 and abs(step_q) < 1e-9:
            break
    return id_, iq


# harmonic fit

def fit(samples, orders):
    """DC, cos and sin coefficients of uniformly sampled data over one electrical turn."""
    count = len(samples)
    terms = [sum(samples) / count]
    for order in orders:
        cos_sum = sum(value * math.cos(2 * math.pi * order * k / count) for k, value in enumerate(samples))
        sin_sum = sum(value * math.sin(2 * math.pi * order * k / count) for k, value in enumerate(samples))
        terms += [2 * cos_sum / count, 2 * sin_sum / count]
    return terms


def quantize(value, lsb, report, label):
    code = int(math.floor(value / lsb + 0.5))
    if not -32768 <= code <= 32767:
        report.append(f"{label}: {value:.6g} saturates at {code}")
        code = max(-32768, min(32767, code))
    return code & 0xFFFF


def build_table():
    """2048 coefficient words in software address order, and a list of saturated coefficients."""
    table = [0] * 2048
    report = []
    angles = [2 * math.pi * k / FIT_SAMPLES for k in range(FIT_SAMPLES)]
    for a, id_ in enumerate(ID_GRID):
        for b, iq in enumerate(IQ_GRID):
            fluxes = [flux(id_, iq, theta) for theta in angles]
            flux_d = fit([value[0] for value in fluxes], ORDERS)
            flux_q = fit([value[1] for value in fluxes], ORDERS)
            torques = fit([torque(id_, iq, theta) for theta in angles], ORDERS[:4]) + [0.0]
            base = (16 * a + b) * 16
            for word in range(11):
                low = quantize(flux_d[word], COEF_FLUX_LSB, report, f"({a},{b}) d flux term {word}")
                high = quantize(flux_q[word], COEF_FLUX_LSB, report, f"({a},{b}) q flux term {word}")
                table[base + word] = (high << 16) | low
            for j in range(5):
                low = quantize(torques[2 * j], COEF_TORQUE_LSB, report, f"({a},{b}) torque term {2 * j}")
                high = quantize(torques[2 * j + 1], COEF_TORQUE_LSB, report, f"({a},{b}) torque term {2 * j + 1}")
                table[base + 11 + j] = (high << 16) | low
    return table, report


# register values

def register_values():
    grid_step = ID_GRID[1] - ID_GRID[0]
    return {
        "VOLT_GAIN": round(2 ** 16 * VOLTAGE_LSB * STEP_TIME / FLUX_LSB),
        "RES_GAIN": round(2 ** 20 * RESISTANCE * CURRENT_LSB * STEP_TIME / FLUX_LSB),
        "ID_MIN": round(ID_GRID[0] / CURRENT_LSB),
        "ID_STEP": round(grid_step / CURRENT_LSB),
        "IQ_MIN": round(IQ_GRID[0] / CURRENT_LSB),
        "IQ_STEP": round((IQ_GRID[1] - IQ_GRID[0]) / CURRENT_LSB),
    }


def flux_code(value):
    return int(math.floor(value / FLUX_LSB + 0.5))


def grid_estimate(id_, iq):
    """Estimate register codes (3.16 and 4.16 grid units) for a current in amperes."""
    xd = (id_ - ID_GRID[0]) / (ID_GRID[1] - ID_GRID[0])
    xq = (iq - IQ_GRID[0]) / (IQ_GRID[1] - IQ_GRID[0])
    return int(math.floor(xd * 65536 + 0.5)), int(math.floor(xq * 65536 + 0.5))


def speed_code(hertz):
    return int(math.floor(hertz * STEP_TIME / SPEED_LSB + 0.5))
