# PBS bench scenarios

import math

import numpy as np

import pbs_model
from check_gate_shape import gate_shape, quarter_rate_line
from constants import *
from stimulus import *

TESTS = {}


def test(function):
    TESTS[function.__name__] = function
    return function


def finish(stim, **options):
    return stim, pbs_model.run(stim.arrays(), **options)


def latency_of(settings, npass=PASSES):
    return pbs_model.gate_latency(settings.get("lead", LEAD_RESET), settings["passes"], npass)


def built(values):
    # Keep one setting for each built pass
    assert len(values) >= PASSES, "a scenario lists settings for up to four passes"
    return list(values[:PASSES])


RESET_PASSES = [pbs_model.pass_fields(PASS_RESET)] * PASSES
RESET_REFILL = latency_of({"passes": RESET_PASSES}) + RESTART_SKIP


def limit_edge(npass):
    # Raise SPREAD at LOG_L 7 and LEAD 31 one pass at a time until G passes G_MAX
    spreads = [SPREAD_MIN] * npass
    under = list(spreads)
    step = 0
    while latency_of({"lead": 31, "passes": [(LOG_L_MAX, s) for s in spreads]}, npass) <= G_MAX:
        under = list(spreads)
        spreads[step % npass] += 1
        step += 1
    assert max(spreads) <= SPREAD_MAX, "G_MAX cannot be reached at NPASS %d" % npass
    over_latency = latency_of({"lead": 31, "passes": [(LOG_L_MAX, s) for s in spreads]}, npass)
    return {"under": under, "over": spreads, "exact_lead": 31 - (over_latency - G_MAX)}


def limit_reachable(npass):
    largest = [(LOG_L_MAX, SPREAD_MAX)] * npass
    return latency_of({"lead": 31, "passes": largest}, npass) > G_MAX


def longest_gate():
    # Largest legal gate latency with every pass alike or nearly so
    if not limit_reachable(PASSES):
        return 31, [(LOG_L_MAX, SPREAD_MAX)] * PASSES
    edge = limit_edge(PASSES)
    return edge["exact_lead"], [(LOG_L_MAX, s) for s in edge["over"]]


def traffic(stim, rng, start, stop, rms=6000, paths=(0, 1)):
    for path in paths:
        i_part, q_part = bursty(rng, stop - start, rms)
        stim.samples(path, start, i_part, q_part)


def status(refused=0, range_bit=0, limit0=0, limit1=0, restart0=0, restart1=0, clock_on=1):
    value = STATUS_REFUSED if refused else 0
    value |= STATUS_RANGE if range_bit else 0
    value |= STATUS_LIMIT[0] if limit0 else 0
    value |= STATUS_LIMIT[1] if limit1 else 0
    value |= STATUS_RESTART[0] if restart0 else 0
    value |= STATUS_RESTART[1] if restart1 else 0
    value |= STATUS_CLOCK_ON if clock_on else 0
    return value


REFILLING = status(restart0=1, restart1=1)


def pass_value(log_l, spread):
    return (spread << 8) | log_l


def closed_after(result, cycle):
    gate = result["control"]["gate_pass"]
    return cycle + int(np.argmax(~gate[cycle:]))


def opened_after(result, cycle):
    gate = result["control"]["gate_pass"]
    return cycle + int(np.argmax(gate[cycle:]))


# 1. Sustained workload

WORKLOAD_PATH0 = {
    "th_on": 0x0600_0000, "th_off": 0x0300_0000, "t_level": 0x5000, "lead": 20,
    "w_re": 0x3B00, "w_im": 0x0E00, "g_main": 0x3C00,
    "passes": built([(4, 6), (5, 10), (6, 3), (3, 8)]),
}
WORKLOAD_PATH1 = {
    "th_on": 0x0A00_0000, "th_off": 0x0500_0000, "t_level": 0x6800, "lead": 12,
    "w_re": 0x3E00, "w_im": 0xF800, "g_main": 0x4200,
    "passes": built([(3, 2), (5, 12), (4, 20), (6, 5)]),
}


@test
def workload():
    rng = np.random.default_rng(101)
    stim = Stimulus("workload", 5600)
    q = stim.power_up(tx=1)
    traffic(stim, rng, q, stim.cycles)

    # Configure both paths and apply
    cycle = stim.configure(q + 2, 0, WORKLOAD_PATH0)
    cycle = stim.configure(cycle + 2, 1, WORKLOAD_PATH1)
    cycle = stim.apply(cycle + 2)
    cycle = stim.read(cycle + 2, ADDR_STATUS, status(restart0=1, restart1=1))
    cycle = stim.read(cycle + 2, PATH_BASE[0] + OFFSET_GATE_LAT, latency_of(WORKLOAD_PATH0))
    stim.read(cycle + 2, PATH_BASE[1] + OFFSET_GATE_LAT, latency_of(WORKLOAD_PATH1))

    # Poll status and change a weight in the steady state
    for cycle in range(1400, 5200, 600):
        stim.read(cycle, ADDR_STATUS, status())
    cycle = stim.write_path(3000, 0, OFFSET_W_IM, 0x1000)
    stim.apply(cycle + 2)

    # Count throughput once both outputs are full
    stim.mark(MARK_WINDOW, q + LATENCY + 40, stim.cycles - 8)
    return finish(stim)


# 3. Packets and registers

def register_sweep(stim, cycle):
    # Shadowed registers: all ones, then a pattern
    patterns = {ADDR_NPASS: 0x2}
    for path in range(2):
        base = PATH_BASE[path]
        patterns[base + OFFSET_TH_ON] = 0x0A1A_2A1A + path
        patterns[base + OFFSET_TH_OFF] = 0xA1A2_A1A2 - path
        patterns[base + OFFSET_T_LEVEL] = 0x5A5A + path
        patterns[base + OFFSET_LEAD] = 0x0B + path
        patterns[base + OFFSET_W_RE] = 0x8001 + path
        patterns[base + OFFSET_W_IM] = 0x7FFE - path
        patterns[base + OFFSET_G_MAIN] = 0x00A2 + path
        for p in range(PASSES):
            patterns[base + OFFSET_PASS + p] = pass_value(3 + p + path, 5 * p + 1 + path)
    # Leave PASS bits 7:3 clear, because the register table does not say whether they are stored
    for address, mask in pbs_model.SHADOW_MASKS.items():
        written = 0xFFFF_FF07 if address >= 0x10 and (address & 0xF) >= OFFSET_PASS else 0xFFFF_FFFF
        cycle = stim.write(cycle + 2, address, written)
        cycle = stim.read(cycle + 2, address, written & mask)
        cycle = stim.read(cycle + 2, ACTIVE_VIEW | address, pbs_model.reset_settings()[address])
        cycle = stim.write(cycle + 2, address, patterns[address] | (0xFFFF_0000 if mask != MASK_TH else 0))
        cycle = stim.read(cycle + 2, address, patterns[address] & mask)
    return cycle, patterns


@test
def packets():
    stim = Stimulus("packets", 4800)
    q = stim.power_up(tx=1)

    # Header-like bytes in the first cycles after reset are ignored
    ignored = [WRITE_HEADER, ADDR_FORCE_ON, 0xA2, 0xA1, 0x11, 0x01, READ_HEADER, ADDR_DRAIN, 0xA1, 0xA2]
    for offset, byte in enumerate(ignored):
        stim.valid[0, q + offset] = 1
        stim.user[q + offset] = byte
        stim.busy[q + offset] = True

    # Five reads back to back with no valid output on path 0
    cycle = q + len(ignored) + 1
    cycle = stim.read(cycle, ADDR_ID, ID_VALUE)
    cycle = stim.read(cycle + 1, ADDR_FORCE_ON, 0)
    cycle = stim.read(cycle + 1, ADDR_LATENCY, LATENCY)
    cycle = stim.read(cycle + 1, ADDR_DRAIN, DRAIN_RESET)
    cycle = stim.read(cycle + 1, ADDR_READ_DROPS, dropped=True)

    # Path 0 carries samples from here on, so responses can leave
    rng = np.random.default_rng(303)
    traffic(stim, rng, 200, stim.cycles, rms=3000)

    # Counters after the drop, a bad CRC and an unknown header
    cycle = stim.read(1240, ADDR_READ_DROPS, 1)
    cycle = stim.write(cycle + 2, PATH_BASE[0] + OFFSET_TH_ON, 0x1234_5678, corrupt=True)
    cycle = stim.read(cycle + 2, PATH_BASE[0] + OFFSET_TH_ON, TH_ON_RESET)
    cycle = stim.read(cycle + 2, ADDR_CRC_ERRORS, 1)
    for header in (0xA5, RESPONSE_HEADER):
        stim.user[cycle + 1:cycle + 1 + IDLE_RUN] = 0
        stim.user[cycle + 1 + IDLE_RUN] = header
        stim.user[cycle + 2 + IDLE_RUN] = WRITE_HEADER
        stim.busy[cycle + 1:cycle + 3 + IDLE_RUN] = True
        cycle += 2 + IDLE_RUN
    cycle = stim.read(cycle + 2, ADDR_FRAME_ERRORS, 2)

    # A header right after a packet, with no idle byte, is not taken
    cycle = stim.write(cycle + 2, ADDR_DRAIN, 0x55)
    body = [WRITE_HEADER, ADDR_DRAIN, 0x11, 0x22, 0x33, 0x44]
    for offset, byte in enumerate(body + [pbs_model.crc8(body)]):
        stim.user[cycle + 1 + offset] = byte
        stim.busy[cycle + 1 + offset] = True
    cycle = stim.read(cycle + 10, ADDR_DRAIN, 0x55)

    # Every register, both views
    cycle, patterns = register_sweep(stim, cycle)

    # Read-only and write-only registers ignore writes
    read_only = {
        ADDR_ID: ID_VALUE, ADDR_LATENCY: LATENCY, ADDR_CRC_ERRORS: 1, ADDR_FRAME_ERRORS: 2,
        ADDR_READ_DROPS: 1, ADDR_APPLY: 0,
        PATH_BASE[0] + OFFSET_GATE_LAT: None, PATH_BASE[1] + OFFSET_GATE_LAT: None,
    }
    for address, value in read_only.items():
        if address != ADDR_APPLY:
            cycle = stim.write(cycle + 2, address, 0x0000_0101)
        cycle = stim.read(cycle + 2, address, value)
        cycle = stim.read(cycle + 2, ACTIVE_VIEW | address, value)

    # Global read-write registers
    cycle = stim.write(cycle + 2, ADDR_FORCE_ON, 0xFFFF_FFFE)
    cycle = stim.read(cycle + 2, ADDR_FORCE_ON, 0)
    cycle = stim.write(cycle + 2, ADDR_FORCE_ON, 0xFFFF_FFFF)
    cycle = stim.read(cycle + 2, ADDR_FORCE_ON, 1)
    cycle = stim.read(cycle + 2, ACTIVE_VIEW | ADDR_FORCE_ON, 1)
    cycle = stim.write(cycle + 2, ADDR_DRAIN, 0xFFFF_A1A2)
    cycle = stim.read(cycle + 2, ADDR_DRAIN, 0xA1A2)
    cycle = stim.read(cycle + 2, ACTIVE_VIEW | ADDR_DRAIN, 0xA1A2)
    cycle = stim.write(cycle + 2, ADDR_FORCE_ON, 0)

    # Unmapped addresses, every pass offset beyond the built passes among them
    unmapped = [0x0A, 0x0F, 0x20, 0x2F, 0x40, 0x7F]
    for base in PATH_BASE:
        unmapped += [base + offset for offset in range(OFFSET_PASS + PASSES, 0x10)]
    for address in unmapped:
        cycle = stim.write(cycle + 2, address, 0xFFFF_FFFF)
        cycle = stim.read(cycle + 2, address, 0)
        cycle = stim.read(cycle + 2, ACTIVE_VIEW | address, 0)

    # Check that no built pass took one of those writes
    for base in PATH_BASE:
        for p in range(PASSES):
            cycle = stim.read(cycle + 2, base + OFFSET_PASS + p, patterns[base + OFFSET_PASS + p])

    # Writes to the active view
    cycle = stim.write(cycle + 2, ACTIVE_VIEW | (PATH_BASE[0] + OFFSET_LEAD), 0x1F)
    cycle = stim.write(cycle + 2, ACTIVE_VIEW | ADDR_DRAIN, 0x7)
    cycle = stim.read(cycle + 2, PATH_BASE[0] + OFFSET_LEAD, patterns[PATH_BASE[0] + OFFSET_LEAD])
    cycle = stim.read(cycle + 2, ACTIVE_VIEW | (PATH_BASE[0] + OFFSET_LEAD), LEAD_RESET)
    cycle = stim.read(cycle + 2, ADDR_DRAIN, 0xA1A2)

    # Apply legal settings and read the active view back
    settings = {"th_on": 0xA1A2_0000, "th_off": 0x00A2_A100, "t_level": 0x21A1, "lead": 7,
                "w_re": 0xA1A1, "w_im": 0x00A2, "g_main": 0xA200,
                "passes": built([(3, 1), (4, 2), (5, 3), (6, 4)])}
    cycle = stim.configure(cycle + 2, 0, settings)
    cycle = stim.write(cycle + 2, ADDR_NPASS, 0xA0 | PASSES)
    cycle = stim.apply(cycle + 2)
    cycle = stim.read(cycle + 2, ADDR_STATUS, status(restart0=1, restart1=1))
    cycle = stim.read(cycle + 2, ACTIVE_VIEW | ADDR_NPASS, PASSES)
    for name, offset in (("th_on", OFFSET_TH_ON), ("th_off", OFFSET_TH_OFF), ("t_level", OFFSET_T_LEVEL),
                         ("lead", OFFSET_LEAD), ("w_re", OFFSET_W_RE), ("g_main", OFFSET_G_MAIN)):
        cycle = stim.read(cycle + 2, ACTIVE_VIEW | (PATH_BASE[0] + offset), settings[name])
    for p in range(PASSES):
        cycle = stim.read(cycle + 2, ACTIVE_VIEW | (PATH_BASE[0] + OFFSET_PASS + p),
                          pass_value(*settings["passes"][p]))
        cycle = stim.read(cycle + 2, ACTIVE_VIEW | (PATH_BASE[1] + OFFSET_PASS + p),
                          patterns[PATH_BASE[1] + OFFSET_PASS + p])
    path1 = {"lead": patterns[PATH_BASE[1] + OFFSET_LEAD],
             "passes": [pbs_model.pass_fields(patterns[PATH_BASE[1] + OFFSET_PASS + p]) for p in range(PASSES)]}
    cycle = stim.read(cycle + 2, PATH_BASE[0] + OFFSET_GATE_LAT, latency_of(settings))
    cycle = stim.read(cycle + 2, PATH_BASE[1] + OFFSET_GATE_LAT, latency_of(path1))

    # Counters at the end
    cycle = stim.read(cycle + 2, ADDR_CRC_ERRORS, 1)
    cycle = stim.read(cycle + 2, ADDR_FRAME_ERRORS, 2)
    stim.read(cycle + 2, ADDR_READ_DROPS, 1)
    return finish(stim)


# 4. APPLY checks at every field's ends

def limit_cases():
    cases = []
    last = PASSES - 1
    small = [(3, 1)] * PASSES
    largest = [(LOG_L_MAX, SPREAD_MAX)] * PASSES

    def case(writes, accepted, cause=0, latency=False):
        cases.append((writes, accepted, cause, latency))

    def passes(path, values):
        return [(PATH_BASE[path] + OFFSET_PASS + p, pass_value(*v)) for p, v in enumerate(values)]

    def one_pass(path, p, log_l, spread):
        return [(PATH_BASE[path] + OFFSET_PASS + p, pass_value(log_l, spread))]

    def lead(path, value):
        return [(PATH_BASE[path] + OFFSET_LEAD, value)]

    # Start from small settings on both paths
    case(passes(0, small) + passes(1, small), True)

    # LOG_L ends on one pass, and out of range once on every other built pass
    for log_l, ok in ((2, False), (0, False), (3, True), (7, True), (3, True)):
        case(one_pass(0, 1, log_l, 1), ok, 0 if ok else STATUS_RANGE)
    for path in range(2):
        for p in range(PASSES):
            if (path, p) != (0, 1):
                case(one_pass(path, p, 2, 1), False, STATUS_RANGE)
                case(one_pass(path, p, 3, 1), True)

    # SPREAD ends
    for spread, ok in ((0, False), (1, True), (61, True), (62, False), (63, False), (1, True)):
        case(one_pass(1, 0, 3, spread), ok, 0 if ok else STATUS_RANGE)
    case(one_pass(0, last, 3, 62), False, STATUS_RANGE)
    case(one_pass(0, last, 3, 1), True)

    # A pass beyond NPASS is checked too
    case([(ADDR_NPASS, 1)] + one_pass(0, last, 3, 0), False, STATUS_RANGE)
    case(one_pass(0, last, 3, 1), True)

    # NPASS ends, with the latency well inside the limit
    npass_steps = [(0, False), (1, True)] + [(n, False) for n in range(PASSES + 1, MASK_NPASS + 1)]
    for npass, ok in npass_steps + [(PASSES, True)]:
        case([(ADDR_NPASS, npass)], ok, 0 if ok else STATUS_RANGE)

    # Gate latency limit at each NPASS, on path 0
    for npass in range(1, PASSES + 1):
        setup = [(ADDR_NPASS, npass)] + lead(0, 31) + passes(0, largest)
        if not limit_reachable(npass):
            # No SPREAD in range reaches G_MAX here, at one pass or at two passes, so LEAD 31 and
            # LOG_L 7 only show that the largest legal setting is accepted
            case(setup, True, latency=True)
            continue
        edge = limit_edge(npass)
        rest = largest[npass:]
        under = [(LOG_L_MAX, s) for s in edge["under"]] + rest
        over = [(LOG_L_MAX, s) for s in edge["over"]] + rest
        case(setup, False, STATUS_LIMIT[0], latency=True)
        case(passes(0, under), True, latency=True)
        case(passes(0, over), False, STATUS_LIMIT[0], latency=True)
        case(lead(0, edge["exact_lead"]), True, latency=True)
        case(lead(0, edge["exact_lead"] + 1), False, STATUS_LIMIT[0], latency=True)
        case(lead(0, edge["exact_lead"]), True, latency=True)

    # Gate latency limit on path 1 alone
    if limit_reachable(PASSES):
        edge = limit_edge(PASSES)
        case(lead(1, 31) + passes(1, [(LOG_L_MAX, s) for s in edge["under"]]), True, latency=True)
        case(passes(1, [(LOG_L_MAX, s) for s in edge["over"]]), False, STATUS_LIMIT[1], latency=True)

    # Set every field to its register maximum. The sum covers the built passes only, even with
    # NPASS 7, so at two passes G stays under G_MAX and no write can set LIMIT0 or LIMIT1.
    maxima = [(LOG_L_MAX, 63)] * PASSES
    worst = latency_of({"lead": 31, "passes": maxima})
    cause = STATUS_RANGE
    if worst > G_MAX:
        cause |= STATUS_LIMIT[0] | STATUS_LIMIT[1]
    case([(ADDR_NPASS, MASK_NPASS)] + lead(0, 31) + lead(1, 31) + passes(0, maxima) + passes(1, maxima),
         False, cause, latency=True)

    # Back to legal settings
    settled0 = [(4, 40)] * PASSES
    settled1 = [(5, 30)] * PASSES
    case([(ADDR_NPASS, PASSES)] + lead(1, 12) + passes(0, settled0) + passes(1, settled1), True, latency=True)
    return cases, {"lead": 31, "passes": settled0}


@test
def apply_limits():
    cases, settled = limit_cases()
    packets = sum(len(writes) + (5 if latency else 3) for writes, _, _, latency in cases)
    rng = np.random.default_rng(404)
    stim = Stimulus("apply_limits", 1500 + (8 + IDLE_RUN) * packets + 200)
    q = stim.power_up(tx=0)

    # Let the gate close in the uplink slot, then read CLOCK_ON low
    quiet = max(340, q + RESET_REFILL + 30)
    stim.read(quiet, ADDR_STATUS, status(clock_on=0))
    opening = (quiet + 70) // FRAME_RATIO * FRAME_RATIO
    stim.slot(opening, 1)
    traffic(stim, rng, opening + 10, stim.cycles, rms=4000)

    # Each APPLY follows its last write in the next packet
    shadow = pbs_model.reset_settings()
    active = dict(shadow)
    settled_bits = STATUS_REFUSED | STATUS_RANGE | STATUS_LIMIT[0] | STATUS_LIMIT[1] | STATUS_CLOCK_ON
    cycle = opening + 10 + LATENCY + 10
    for writes, accepted, cause, latency in cases:
        for address, value in writes:
            cycle = stim.write(cycle + 2, address, value)
            shadow[address] = value & pbs_model.SHADOW_MASKS[address]
        cycle = stim.apply(cycle + 1)
        if accepted:
            active = dict(shadow)
        expect = cause | (0 if accepted else STATUS_REFUSED) | STATUS_CLOCK_ON
        cycle = stim.read(cycle + 1, ADDR_STATUS, (expect, settled_bits))
        address = writes[-1][0]
        cycle = stim.read(cycle + 1, ACTIVE_VIEW | address, active[address])
        if latency:
            for path in range(2):
                expect = pbs_model.settings_latency(pbs_model.path_settings(active, path))
                assert expect <= G_MAX
                cycle = stim.read(cycle + 1, PATH_BASE[path] + OFFSET_GATE_LAT, expect)

    # A write in the packet after an APPLY is not copied
    cycle = stim.write(cycle + 2, PATH_BASE[1] + OFFSET_LEAD, 9)
    cycle = stim.apply(cycle + 1)
    cycle = stim.write(cycle + 1, PATH_BASE[1] + OFFSET_LEAD, 10)
    cycle = stim.read(cycle + 1, ACTIVE_VIEW | (PATH_BASE[1] + OFFSET_LEAD), 9)
    cycle = stim.read(cycle + 1, PATH_BASE[1] + OFFSET_LEAD, 10)
    cycle = stim.read(cycle + 1, PATH_BASE[0] + OFFSET_GATE_LAT, latency_of(settled))
    assert cycle + 100 < stim.cycles, (cycle, stim.cycles)
    return finish(stim)


# 2. Idle slots and the root gate

def probe(stim, cycle, count=3):
    for path in range(2):
        stim.samples(path, cycle, np.full(count, 21000), np.full(count, -9000))


@test
def idle():
    rng = np.random.default_rng(202)
    stim = Stimulus("idle", 9600)
    q = stim.power_up(tx=1)

    # Transmit slot, then an uplink slot announced one clk_frm cycle early
    traffic(stim, rng, q, 1410)
    stim.slot(1400, 0)

    # Valid samples in the uplink slot, then FORCE_ON while the gate is closed
    traffic(stim, rng, 2600, 2700)
    cycle = stim.write(2800, ADDR_FORCE_ON, 1)
    force_on_write = cycle
    cycle = stim.read(cycle + 8, ADDR_STATUS, status())
    cycle = stim.write(cycle + 40, ADDR_FORCE_ON, 0)
    force_off_write = cycle
    stim.read(cycle + 1, ADDR_STATUS, status(clock_on=0))

    # Transmit slot with the samples one clk_frm cycle after the strobe
    stim.slot(4100, 1)
    traffic(stim, rng, 4110, 6310)
    cycle = stim.write(4300, ADDR_DRAIN, 0)
    stim.read(cycle + 2, ADDR_DRAIN, 0)

    # Carrier off with DRAIN 0
    stim.slot(6300, 0)

    # Drain ended by a transmit strobe, then restarted by a second non-transmit strobe
    cycle = stim.write(7400, ADDR_DRAIN, 40)
    stim.slot(7460, 0)
    stim.slot(7500, 1)
    stim.slot(7900, 0)
    stim.slot(8100, 0)
    probe(stim, 8400, 1)

    # Power windows of equal length
    stim.mark(MARK_IDLE, 3000, 4000)
    stim.mark(MARK_BUSY, 5200, 6200)
    stim, result = finish(stim)

    # Check the gate against hand-worked edges
    gate = result["control"]["gate_pass"]
    closes = []
    for start in (1400, force_off_write, 6300, 8100):
        closes.append(closed_after(result, start))
    assert closes[0] == 1409 + LATENCY + 9 and closes[2] == 6300 + LATENCY + 8, closes
    assert closes[1] == force_off_write + 3, closes
    assert closes[3] == 8400 + LATENCY + 8, closes
    assert opened_after(result, closes[0]) == force_on_write + 3
    assert not gate[3000:4000].any() and gate[5200:6200].all()
    assert gate[7501:9400].all()

    # Samples just after each drain closes the gate are not taken
    for close in (closes[0], closes[2], closes[3]):
        probe(stim, close)
    stim, probed = finish(stim)
    assert np.array_equal(probed["control"]["gate_pass"], gate)
    return stim, probed


# 5. Constant latency at different settings

LATENCY_SHORT = {"lead": 16, "passes": [(3, 1)] * PASSES, "w_re": 0x3000, "w_im": 0x2000, "t_level": 0x4000}
LATENCY_LONG = {"lead": longest_gate()[0], "passes": longest_gate()[1], "w_re": 0x2000, "w_im": 0xD000,
                "t_level": 0x7000}


@test
def latency():
    rng = np.random.default_rng(505)
    stim = Stimulus("latency", 5000)
    q = stim.power_up(tx=1)
    traffic(stim, rng, q, stim.cycles)

    # Short gate on path 0, longest legal gate on path 1
    cycle = stim.configure(q + 2, 0, LATENCY_SHORT)
    cycle = stim.configure(cycle + 2, 1, LATENCY_LONG)
    first = stim.apply(cycle + 2) + 2
    cycle = stim.read(first + 2, PATH_BASE[0] + OFFSET_GATE_LAT, latency_of(LATENCY_SHORT))
    stim.read(cycle + 2, PATH_BASE[1] + OFFSET_GATE_LAT, latency_of(LATENCY_LONG))

    # Swap them mid-stream
    cycle = stim.configure(2500, 0, LATENCY_LONG)
    cycle = stim.configure(cycle + 2, 1, LATENCY_SHORT)
    second = stim.apply(cycle + 2) + 2
    cycle = stim.read(second + 2, ADDR_STATUS, status(restart0=1, restart1=1))
    cycle = stim.read(cycle + 2, PATH_BASE[0] + OFFSET_GATE_LAT, latency_of(LATENCY_LONG))
    stim.read(cycle + 2, PATH_BASE[1] + OFFSET_GATE_LAT, latency_of(LATENCY_SHORT))
    stim, result = finish(stim)

    # Every input leaves exactly LATENCY cycles later on both paths
    for path in range(2):
        taken = stim.valid[path].copy()
        taken[:q] = 0
        assert np.array_equal(result["valid%d" % path][LATENCY:], taken[:-LATENCY])

    # Full-scale gate through each refill
    for apply_edge, settings in ((second, (LATENCY_LONG, LATENCY_SHORT)),):
        for path in range(2):
            restart = apply_edge + 1
            refill = latency_of(settings[path]) + RESTART_SKIP
            gate = result["gate%d" % path]
            assert (gate[restart:restart + refill + 1] == GATE_FULL).all()
            assert (gate[restart + refill + 1:restart + refill + 200] < GATE_FULL).any()
    return stim, result


# 6. Isolated targets at every LOG_L, and powers at the thresholds

def flag_settings(base0, base1, log_l):
    settings0 = dict(base0, passes=built([(log_l, 1), (log_l, 2), (log_l, 3), (log_l, 4)]))
    settings1 = dict(base1, passes=built([(log_l, 3), (log_l, 1), (log_l, 2), (log_l, 1)]))
    width = PASSES * (1 << log_l) + 60
    refill = max(latency_of(settings0), latency_of(settings1)) + RESTART_SKIP
    return settings0, settings1, width, refill


def power_pairs(power):
    # Every (I, Q) with I, Q > 0 and I^2 + Q^2 == power
    i_part = np.arange(1, min(SAMPLE_MAX, math.isqrt(power)) + 1, dtype=np.int64)
    rest = power - i_part * i_part
    q_part = np.array([math.isqrt(int(value)) for value in rest], dtype=np.int64)
    exact = (q_part * q_part == rest) & (q_part >= 1) & (q_part <= SAMPLE_MAX)
    return list(zip(i_part[exact].tolist(), q_part[exact].tolist()))


def threshold_near(start):
    # Take the first value from start on that a sample can meet exactly and miss by one
    for value in range(start, start + 10000):
        at, below = power_pairs(value), power_pairs(value - 1)
        if len(at) >= 2 and len(below) >= 3:
            return value, at, below
    raise AssertionError("no threshold near 0x%08x" % start)


def fewest_carries(pairs):
    # Put first the pairs whose squares have bit 13 clear, so that the compare's carries vary there
    return sorted(pairs, key=lambda pair: ((pair[0] ** 2 >> 13) & 1) + ((pair[1] ** 2 >> 13) & 1))


# TH_ON and TH_OFF starting points with irregular low bits, per path
THRESHOLD_STARTS = ((0x2B5C_3A1D, 0x1A2D_4C3B), (0x33A5_C6E9, 0x21B4_D2A7))
THRESHOLD_KINDS = ("on_below", "on_below", "on_below", "on", "on", "off_below", "off_below", "off", "off")
THRESHOLD_SPACING = 160
THRESHOLD_LENGTH = 400 + THRESHOLD_SPACING * len(THRESHOLD_KINDS)

# Threshold moved by one for each kind of event, so that the event's outcome flips
THRESHOLD_FLIPS = {"on_below": ("th_on", -1), "on": ("th_on", 1), "off_below": ("th_off", -1), "off": ("th_off", 1)}


def threshold_values():
    values = []
    for on_start, off_start in THRESHOLD_STARTS:
        th_on, on_at, on_below = threshold_near(on_start)
        th_off, off_at, off_below = threshold_near(off_start)
        values.append({"th_on": th_on, "th_off": th_off,
                       "on": fewest_carries(on_at), "on_below": fewest_carries(on_below),
                       "off": fewest_carries(off_at), "off_below": fewest_carries(off_below)})
    return values


THRESHOLDS = threshold_values()


def threshold_edges(stim, start, flip=None):
    # Small passes and irregular thresholds on both paths, applied together
    settings = [
        {"lead": 4, "t_level": 0x6000, "passes": built([(3, 1), (3, 2), (3, 3), (3, 1)])},
        {"lead": 2, "t_level": 0x5000, "passes": built([(3, 2), (3, 1), (3, 1), (3, 2)])},
    ]
    cycle = start
    for path in range(2):
        values = dict(th_on=THRESHOLDS[path]["th_on"], th_off=THRESHOLDS[path]["th_off"])
        if flip is not None and flip[0] == path:
            values[flip[1]] += flip[2]
        cycle = stim.configure(cycle + 2, path, dict(settings[path], **values))
    apply_edge = stim.apply(cycle + 2) + 2
    refill = max(latency_of(s) for s in settings) + RESTART_SKIP

    # Quiet tone on path 1 too, so that its peak output shows the gate
    first_drive = apply_edge + 1 + refill + 80
    tone_start = first_drive - (LATENCY - DRIVE_PIPE) - 300
    i_part, q_part = tone(stim.cycles - tone_start, 12000, 0.0071)
    stim.samples(1, tone_start, i_part, q_part)

    # One event per kind and path: the samples at or just under a threshold
    events = []
    used = {}
    for number, kind in enumerate(THRESHOLD_KINDS):
        drive = first_drive + THRESHOLD_SPACING * number
        slot = drive - (LATENCY - DRIVE_PIPE)
        for path in range(2):
            take = used.get((path, kind), 0)
            used[(path, kind)] = take + 1
            values = THRESHOLDS[path]
            if kind.startswith("on"):
                powers = [values[kind][take % len(values[kind])]]
            else:
                powers = [values["on"][take % len(values["on"])], values[kind][take % len(values[kind])]]
            for offset, (i_value, q_value) in enumerate(powers):
                sign = -1 if (number + offset + path) % 2 else 1
                stim.data_i[path, slot + offset] = sign * i_value
                stim.data_q[path, slot + offset] = -sign * q_value
            events.append((path, kind, drive))
    return events, first_drive + THRESHOLD_SPACING * len(THRESHOLD_KINDS)


def flags_stimulus(flip=None):
    thresholds = {"th_on": 0x2000_0000, "th_off": 0x1000_0000}
    base0 = dict(thresholds, lead=0, t_level=0x7000)
    base1 = dict(thresholds, lead=3, t_level=0x4800, w_re=0x2D41, w_im=0x2D41)

    # Size the run from the settings
    length = 1100 + THRESHOLD_LENGTH
    for log_l in range(LOG_L_MIN, LOG_L_MAX + 1):
        _, _, width, refill = flag_settings(base0, base1, log_l)
        length += refill + 4 * width + 50
    stim = Stimulus("flags", length + 100)
    q = stim.power_up(tx=1)
    cycle = stim.configure(q + 2, 0, base0)
    cycle = stim.configure(cycle + 2, 1, base1)

    # Quiet envelope on path 0, zero samples on path 1
    i_part, q_part = tone(stim.cycles, 12000, 0.0137)
    stim.samples(0, 0, i_part, q_part)
    stim.valid[0, :q] = 0
    stim.samples(1, q, np.zeros(stim.cycles), np.zeros(stim.cycles))

    spikes = []
    restart = 1100
    for log_l in range(LOG_L_MIN, LOG_L_MAX + 1):
        settings0, settings1, width, refill = flag_settings(base0, base1, log_l)

        # Apply the pass settings just before the restart edge
        cycle = restart - 1 - 2
        for path, settings in ((0, settings0), (1, settings1)):
            for p, (value_l, spread) in enumerate(settings["passes"]):
                cycle = stim.write_path(cycle - 24, path, OFFSET_PASS + p, pass_value(value_l, spread))
        stim.apply(restart - 1 - 2 - 7)

        # Two single-sample targets per setting
        first = restart + refill + width + 10
        for drive in (first, first + 2 * width + 20):
            slot = drive - (LATENCY - DRIVE_PIPE)
            for path in range(2):
                stim.data_i[path, slot] = 26000
                stim.data_q[path, slot] = -17000
            spikes.append((drive, log_l))
        restart = first + 3 * width + 40

    # Powers at TH_ON and TH_OFF and one below each
    events, end = threshold_edges(stim, restart, flip)
    assert end + DRIVE_PIPE < stim.cycles, (end, stim.cycles)
    return stim, (base0, base1), spikes, events


@test
def flags():
    stim, (base0, base1), spikes, events = flags_stimulus()
    stim, result = finish(stim)

    # The floor lands on the flagged sample itself
    for drive, log_l in spikes:
        assert result["gate0"][drive] >= base0["t_level"], (drive, log_l)
        assert result["gate1"][drive] >= base1["t_level"], (drive, log_l)

    # Each threshold event changes the peak output when its threshold moves by one
    for path in range(2):
        for kind, (name, step) in THRESHOLD_FLIPS.items():
            flipped, _, _, _ = flags_stimulus((path, name, step))
            other = pbs_model.run(flipped.arrays())
            for event_path, event_kind, drive in events:
                if (event_path, event_kind) != (path, kind):
                    continue
                window = slice(drive - 40, drive + THRESHOLD_SPACING - 20)
                key = "peak%d" % path
                assert (other[key][window] != result[key][window]).any(), (path, kind, drive)
    return stim, result


# 7. Merges at every SPREAD class

@test
def merges():
    rng = np.random.default_rng(707)
    stim = Stimulus("merges", 5200)
    q = stim.power_up(tx=1)
    traffic(stim, rng, q, stim.cycles, rms=7000)
    low = {"th_on": 0x0400_0000, "th_off": 0x0200_0000, "lead": 10}

    # Every SPREAD of the check lies within the first two passes
    epochs = [
        (dict(low, t_level=0x7000, passes=built([(4, 1), (5, 2), (3, 3), (4, 30)])),
         dict(low, t_level=0x7FFF, passes=built([(4, 4), (3, 30), (5, 61), (3, 2)]))),
        (dict(low, t_level=0x7FFF, passes=built([(3, 61), (4, 4), (5, 1), (4, 2)])),
         dict(low, t_level=0x6000, passes=built([(5, 3), (4, 2), (3, 1), (5, 30)]))),
    ]
    cycle = q
    for settings0, settings1 in epochs:
        cycle = stim.configure(cycle + 2, 0, settings0)
        cycle = stim.configure(cycle + 2, 1, settings1)
        cycle = stim.apply(cycle + 2)
        cycle = max(cycle + 2000, 2600)

    pbs_model.MERGE_STATS = []
    stim, result = finish(stim)
    stats = pbs_model.MERGE_STATS
    pbs_model.MERGE_STATS = None

    # Both merges of a group land on one word at every spacing
    for spread in (1, 2, 3, 4, 30, 61):
        both = sum(entry[1] for entry in stats if entry[0] == spread)
        assert both > 20, (spread, both)
    assert sum(entry[2] for entry in stats) > 0
    return stim, result


# 8. clk_dfe reset alone

APPLY_RESET_START = 6900

@test
def reset_dfe():
    rng = np.random.default_rng(808)
    stim = Stimulus("reset_dfe", 8600)
    q = stim.power_up(tx=1)
    traffic(stim, rng, q, 3810)
    settings = {"lead": 5, "t_level": 0x5800, "passes": built([(4, 2), (4, 3), (5, 1), (3, 2)])}
    cycle = stim.configure(q + 2, 0, settings)
    stim.apply(cycle + 2)

    # Cut a write packet, then take six idle bytes and a packet right after the reset
    body = [WRITE_HEADER, ADDR_DRAIN, 0x00, 0x00, 0x01, 0x23]
    stim.send(1500, body + [pbs_model.crc8(body)], taken=False)
    stim.reset_dfe(1503, 20)
    first = 1503 + 20 + 2
    assert not stim.busy[first]
    cycle = stim.read(first + IDLE_RUN, ADDR_STATUS, REFILLING)
    assert cycle == first + IDLE_RUN + 6, cycle
    stim.write(cycle + 2, ADDR_DRAIN, 0x77)
    assert stim.user[first] == IDLE_BYTE and stim.valid[0, first] and stim.valid[1, first]

    # Cut a response on its way out
    cycle = stim.read(2300, ADDR_ID, ID_VALUE)
    cycle = stim.read(cycle + 2, ADDR_DRAIN, 0x77)
    cycle = stim.read(cycle + 2, PATH_BASE[0] + OFFSET_LEAD, LEAD_RESET)
    stim.read(2690, ADDR_ID, dropped=True)

    # Reset again with a header-like byte first after it
    stim.reset_dfe(2700)
    first = 2700 + RESET_DFE_MIN + 2
    tail = [WRITE_HEADER, ADDR_DRAIN, 0x11, 0x22, 0x33, 0x44, 0xA2, 0xA1]
    for offset, byte in enumerate(tail):
        stim.user[first + offset] = byte
        stim.busy[first + offset] = True
    cycle = stim.read(first + 12, ADDR_STATUS, REFILLING)
    stim.write(cycle + 2, ADDR_DRAIN, 0x09)
    cycle = stim.read(3740, ADDR_DRAIN, 0x09)
    cycle = stim.read(cycle + 2, ADDR_STATUS, status())
    cycle = stim.read(cycle + 2, ADDR_FRAME_ERRORS, 0)

    # Reset in an uplink slot while the gate is closed
    stim.slot(3800, 0)
    stim.reset_dfe(5000)
    first = 5000 + RESET_DFE_MIN + 2
    probe(stim, first, 1)
    stim.read(first + 1, ADDR_STATUS, REFILLING)
    stim.slot(5600, 1)
    traffic(stim, rng, 5610, APPLY_RESET_START)
    cycle = stim.read(5620, ADDR_DRAIN, DRAIN_RESET)
    stim.read(cycle + 2, ADDR_STATUS, status())

    # An APPLY with a restart on both paths, then a reset whose first edge is
    # the one after the edge that takes the APPLY. The reset clears the restart
    # flag that the APPLY has just set, so the gate pipeline's restart ends with
    # the reset, and loud traffic on both paths shows the gate at the outputs.
    traffic(stim, np.random.default_rng(809), APPLY_RESET_START, stim.cycles, rms=12000)
    cycle = stim.write_path(APPLY_RESET_START + 10, 0, OFFSET_LEAD, 9)
    cycle = stim.write_path(cycle + 2, 1, OFFSET_LEAD, 23)
    crc = stim.apply(cycle + 2)
    stim.reset_dfe(crc + 3)
    released = crc + 3 + RESET_DFE_MIN + 2
    stim.read(released + IDLE_RUN, ADDR_STATUS, REFILLING)
    cycle = stim.read(released + RESET_REFILL + 10, ADDR_STATUS, status())
    stim.read(cycle + 2, PATH_BASE[1] + OFFSET_LEAD, LEAD_RESET)
    assert released + LATENCY + RESET_REFILL + 200 < stim.cycles
    stim, result = finish(stim)

    # Restart holds the gate for the refill after the reset, then it closes again
    gate = result["control"]["gate_pass"]
    close = closed_after(result, first)
    assert close == first + RESET_REFILL
    assert gate[5000:close].all() and not gate[close:5600].any()
    probe(stim, close)
    stim, probed = finish(stim)
    assert np.array_equal(probed["control"]["gate_pass"], gate)
    return stim, probed


# 9. clk_frm reset alone

@test
def reset_frm():
    rng = np.random.default_rng(909)
    stim = Stimulus("reset_frm", 5000)
    q = stim.power_up(tx=1)
    traffic(stim, rng, q, 2010)
    cycle = stim.write(q + 2, ADDR_DRAIN, 24)

    # Transmit slot, with a packet across the reset and a strobe as it ends
    stim.reset_frm(1203, 50)
    stim.write(1236, ADDR_FORCE_ON, 0)
    stim.read(1250, ADDR_STATUS, status())
    stim.slot(1280, 1)
    stim.slot(1290, 1)

    # Uplink slot with samples in flight
    stim.slot(2000, 0)
    stim.reset_frm(2300, 50)

    # Uplink slot with the gate closed, and a non-transmit strobe right after
    stim.reset_frm(3300)
    stim.slot(3370, 0)

    # Uplink slot, a sample taken during the reset, and a transmit strobe right after
    stim.reset_frm(3800)
    probe(stim, 3801, 1)
    stim.slot(3870, 1)
    traffic(stim, rng, 3880, stim.cycles)
    stim, result = finish(stim)

    # Check the gate against hand-worked edges
    # The resets at 3300 and 3800 start half a cycle before a clk_frm edge, which sets the idle
    # enable, so the gate stays closed at that edge and opens at the next one.
    gate = result["control"]["gate_pass"]
    assert gate[:3300].sum() == 3051
    close_inflight = closed_after(result, 2000)
    close_strobe = closed_after(result, 3301)
    assert close_inflight == 2009 + LATENCY + 9
    assert close_strobe == 3370 + 25 * FRAME_RATIO + 1
    assert not gate[3300] and not gate[3800]
    assert gate[3301:close_strobe].all() and gate[3801:].all()
    for close in (close_inflight, close_strobe):
        probe(stim, close)
    stim, probed = finish(stim)
    assert np.array_equal(probed["control"]["gate_pass"], gate)
    return stim, probed


# 10. Both resets at their minimum lengths

@test
def reset_min():
    rng = np.random.default_rng(1010)
    stim = Stimulus("reset_min", 9300)
    q = stim.power_up(tx=0)
    frm_length = RESET_FRM_MIN * FRAME_RATIO
    late_probes = []

    # clk_frm reset alone in each clk_dfe phase, gate closed
    for phase in range(FRAME_RATIO):
        start = 400 + 260 * phase + phase
        stim.reset_frm(start, frm_length)
        release = (start + frm_length + FRAME_RATIO - 1) // FRAME_RATIO * FRAME_RATIO + 2 * FRAME_RATIO
        late_probes.append(release + (DRAIN_RESET + 1) * FRAME_RATIO + 1)
        if phase == 3:
            stim.slot(release, 0)
    cycle = 3060

    # Drain end meeting a clk_frm reset, then a clk_dfe reset
    stim.slot(cycle, 1)
    stim.slot(cycle + 50, 0)
    drain_end = cycle + 50 + (DRAIN_RESET + 1) * FRAME_RATIO
    stim.reset_frm(drain_end, frm_length)
    second_end = (drain_end + frm_length) // FRAME_RATIO * FRAME_RATIO + 2 * FRAME_RATIO
    second_end += (DRAIN_RESET + 1) * FRAME_RATIO
    stim.reset_dfe(second_end)
    cycle = second_end + 320

    # clk_dfe reset alone in each phase, gate closed, one starting on a strobe
    for phase in range(FRAME_RATIO):
        start = cycle + 300 * phase + phase
        stim.reset_dfe(start)
        probe(stim, start + RESET_DFE_MIN + 2, 1)
        if phase == 5:
            stim.slot(start - start % FRAME_RATIO + FRAME_RATIO, 0)
    cycle += 3000

    # Both together in each phase, in a transmit slot with traffic
    stim.slot(cycle, 1)
    traffic(stim, rng, cycle + 10, stim.cycles)
    stim.write(cycle + 20, ADDR_DRAIN, 0x33)
    for phase in range(FRAME_RATIO):
        start = cycle + 60 + 100 * phase + phase
        stim.reset_dfe(start)
        stim.reset_frm(start, frm_length)
    last = cycle + 60 + 100 * 9 + 9 + RESET_DFE_MIN + 2
    stim.read(last + 1, ADDR_STATUS, REFILLING)
    read = stim.read(last + max(300, RESET_REFILL + 10), ADDR_DRAIN, DRAIN_RESET)
    stim.read(read + 2, ADDR_STATUS, status())
    assert last + LATENCY + 200 < stim.cycles
    stim, result = finish(stim)

    # Samples after each late close are not taken
    gate = result["control"]["gate_pass"]
    for cycle in late_probes:
        assert not gate[cycle] and gate[cycle - 1], cycle
        probe(stim, cycle)
    stim, probed = finish(stim)
    assert np.array_equal(probed["control"]["gate_pass"], gate)
    return stim, probed


# 11. Toggling valid and saturation

@test
def toggle():
    rng = np.random.default_rng(1111)
    stim = Stimulus("toggle", 5000)
    q = stim.power_up(tx=1)

    # Extreme and zero samples with TVALID toggling
    extremes = np.array([32767, -32767, -32768, 0, 0, 1, -1, 16384])
    for path in range(2):
        choice = rng.integers(0, len(extremes) + 3, size=(2, stim.cycles))
        noise = rng.integers(-32768, 32768, size=(2, stim.cycles))
        values = np.where(choice < len(extremes), extremes[np.minimum(choice, len(extremes) - 1)], noise)
        valid = (np.arange(stim.cycles) + path) % 2 == 0
        valid[1600:2200] = np.arange(600) % 2 == 0
        if path == 0:
            valid[2200:] = True
        stim.samples(path, 0, values[0], values[1], valid.astype(np.int64))
    stim.valid[:, :q] = 0

    # Largest gains and weights of both signs
    saturate0 = {"g_main": 0x7FFF, "w_re": 0x7FFF, "w_im": 0x8000, "t_level": 0x7FFF,
                 "th_on": 0x0100_0000, "th_off": 0x0080_0000}
    saturate1 = {"g_main": 0x8000, "w_re": 0x8000, "w_im": 0x7FFF, "t_level": 0x7FFF,
                 "th_on": 0x0100_0000, "th_off": 0x0080_0000}
    cycle = stim.configure(q + 2, 0, saturate0, force_valid=False)
    cycle = stim.configure(cycle + 2, 1, saturate1, force_valid=False)
    cycle = stim.apply(cycle + 2, force_valid=False)
    stim.read(1100, ADDR_ID, ID_VALUE, force_valid=False)
    stim.read(1140, PATH_BASE[1] + OFFSET_W_IM, 0x7FFF, force_valid=False)

    # Rounded-once weight case during a full-scale refill
    apply_edge = 2600
    for offset in range(10, 40):
        slot = apply_edge - (LATENCY - DRIVE_PIPE) + offset
        stim.data_i[0, slot] = 32767
        stim.data_q[0, slot] = 32767
    cycle = stim.write_path(apply_edge - 70, 0, OFFSET_W_RE, 31130)
    cycle = stim.write_path(cycle + 2, 0, OFFSET_W_IM, 16384)
    cycle = stim.write_path(cycle + 2, 0, OFFSET_LEAD, 3)
    assert cycle < apply_edge - 10
    crc = stim.apply(apply_edge - 8)
    assert crc + 2 == apply_edge, crc

    # Zero thresholds with bursts of toggling TVALID and long gaps
    zero_edge = 3000
    zero = {"th_on": 0, "th_off": 0, "t_level": 0x3000, "lead": 2}
    cycle = stim.configure(zero_edge - 200, 0, zero)
    cycle = stim.configure(cycle + 2, 1, zero)
    crc = stim.apply(cycle + 2)
    assert crc + 2 <= zero_edge, crc
    zero_edge = crc + 2
    zero_first = {0: crc + 2, 1: 2260}
    period = 170
    for path in range(2):
        start = zero_first[path]
        count = stim.cycles - start
        burst = (np.arange(count) % period) < 48
        valid = burst & ((np.arange(count) + path) % 2 == 0)
        i_part = rng.integers(14000, 30000, size=count) * rng.choice([-1, 1], size=count)
        q_part = rng.integers(14000, 30000, size=count) * rng.choice([-1, 1], size=count)
        stim.silence(path, start, stim.cycles)
        stim.samples(path, start, i_part, q_part, valid.astype(np.int64))
    stim, result = finish(stim)

    # Empty slots in the gaps are not above, so the gate moves off T_LEVEL on sampled slots
    refill_end = zero_edge + 1 + latency_of(dict(zero, passes=RESET_PASSES)) + RESTART_SKIP
    for path in range(2):
        start = max(refill_end, zero_first[path] + LATENCY) + DRIVE_PIPE + 1
        drives = np.arange(start, stim.cycles)
        sampled = drives[result["valid%d" % path][drives] == 1]
        gates = result["gate%d" % path][sampled - DRIVE_PIPE]
        assert sampled.size > 60, (path, sampled.size)
        assert (np.abs(gates - zero["t_level"]) >= 64).sum() > 10, (path, gates.min(), gates.max())

    # Every output saturates both ways, and the weight case keeps its value
    for key in ("main0", "main1", "peak0", "peak1"):
        parts = np.concatenate([result[key] & 0xFFFF, result[key] >> 16])
        assert (parts == 0x7FFF).any() and (parts == 0x8001).any(), key
    drive = apply_edge + 1 + 10 + DRIVE_PIPE
    assert result["gate0"][drive - DRIVE_PIPE] == GATE_FULL
    assert result["peak0"][drive] & 0xFFFF == 29490, hex(result["peak0"][drive])
    return stim, result


# 12. APPLY with and without restart

RESTART_PATH0 = {"lead": 8, "t_level": 0x5000, "passes": built([(4, 3), (5, 2), (3, 4), (4, 1)])}
RESTART_PATH1 = {"lead": 12, "t_level": 0x6400, "passes": built([(5, 5), (4, 1), (3, 2), (5, 1)])}
LONG_REFILL_START = 5800


@test
def restart():
    rng = np.random.default_rng(1212)
    stim = Stimulus("restart", 7900)
    q = stim.power_up(tx=1)
    traffic(stim, rng, q, stim.cycles)
    active = [dict(RESTART_PATH0), dict(RESTART_PATH1)]
    state = {"npass": PASSES, "refill": [[], []]}

    def refilling(path, edge):
        started = [refill for refill in state["refill"][path] if refill[0] <= edge]
        return bool(started) and edge <= started[-1][1]

    def apply_now(cycle, restarts):
        crc = stim.apply(cycle)
        edge = crc + 2
        for path in restarts:
            latency = latency_of(active[path], state["npass"])
            state["refill"][path].append((edge, edge + latency + RESTART_SKIP))
        return crc

    def check_status(cycle):
        crc = stim.read(cycle, ADDR_STATUS, None)
        edge = crc + 1
        stim.expected_reads[-1] = (ADDR_STATUS, status(restart0=refilling(0, edge), restart1=refilling(1, edge)), False)
        crc = stim.read(crc + 2, PATH_BASE[0] + OFFSET_GATE_LAT, latency_of(active[0], state["npass"]))
        return stim.read(crc + 2, PATH_BASE[1] + OFFSET_GATE_LAT, latency_of(active[1], state["npass"]))

    def change(cycle, path, name, value, restarts):
        if name == "npass":
            crc = stim.write(cycle, ADDR_NPASS, value)
            state["npass"] = value
        elif name == "passes":
            p, log_l, spread = value
            crc = stim.write_path(cycle, path, OFFSET_PASS + p, pass_value(log_l, spread))
            active[path]["passes"] = list(active[path]["passes"])
            active[path]["passes"][p] = (log_l, spread)
        else:
            offsets = {"lead": OFFSET_LEAD, "t_level": OFFSET_T_LEVEL, "w_re": OFFSET_W_RE, "w_im": OFFSET_W_IM,
                       "g_main": OFFSET_G_MAIN, "th_on": OFFSET_TH_ON, "th_off": OFFSET_TH_OFF}
            crc = stim.write_path(cycle, path, offsets[name], value)
            active[path][name] = value
        crc = apply_now(crc + 2, restarts)
        return check_status(crc + 2)

    # Both refills after the reset show in the first packet
    cycle = stim.read(q + 1, ADDR_STATUS, REFILLING)

    # Starting settings
    cycle = stim.configure(cycle + 2, 0, RESTART_PATH0)
    cycle = stim.configure(cycle + 2, 1, RESTART_PATH1)
    apply_now(cycle + 2, (0, 1))

    # Each restart field alone, then each other field alone
    steps = [
        (0, "passes", (0, 5, 3), (0,)),
        (1, "passes", (1, 4, 9), (1,)),
        (0, "lead", 27, (0,)),
        (1, "t_level", 0x7200, (1,)),
        (0, "npass", PASSES - 1, (0, 1)),
        (0, "w_re", 0x3000, ()),
        (1, "g_main", 0x2800, ()),
        (0, "th_on", 0x0300_0000, ()),
        (1, "th_off", 0x0200_0000, ()),
        (0, "w_im", 0x0000, ()),
    ]
    cycle = 1200
    for path, name, value, restarts in steps:
        change(cycle, path, name, value, restarts)
        cycle += 420 if restarts else 200

    # A second APPLY during a refill, with a restart, on the last active pass
    change(cycle, 0, "lead", 2, (0,))
    cycle = change(cycle + 120, 0, "passes", (state["npass"] - 1, 6, 4), (0,))
    check_status(cycle + 200)
    cycle += 600

    # A second APPLY during a refill, without a restart
    change(cycle, 1, "lead", 0, (1,))
    end = state["refill"][1][-1][1]
    change(cycle + 60, 1, "w_im", 0x1800, ())
    check_status(end - 14)
    check_status(end - 4)
    cycle += 500

    # A refused APPLY during a refill
    change(cycle, 0, "npass", PASSES, (0, 1))
    crc = stim.write_path(cycle + 60, 1, OFFSET_PASS, pass_value(4, 0))
    crc = stim.apply(crc + 2)
    stim.read(crc + 2, ADDR_STATUS, (status(refused=1, range_bit=1, restart0=1, restart1=1), 0x7F))
    assert max(refill[-1][1] for refill in state["refill"]) < LONG_REFILL_START

    # Longest refills, path 1 twelve edges longer and then twelve shorter, read as each flag clears.
    # Twelve edges put the second read, thirteen cycles after the first, on the longer flag's clearing.
    longest = [(LOG_L_MAX, SPREAD_MAX)] * PASSES
    long_applies = []
    cycle = LONG_REFILL_START
    for leads in ((31 - 12, 31), (31, 31 - 12)):
        for path in range(2):
            active[path]["lead"] = leads[path]
            active[path]["passes"] = list(longest)
            cycle = stim.write_path(cycle + 2, path, OFFSET_LEAD, leads[path])
            for p in range(PASSES):
                cycle = stim.write_path(cycle + 2, path, OFFSET_PASS + p, pass_value(*longest[p]))
        apply_edge = apply_now(cycle + 2, (0, 1)) + 2
        latency = [latency_of(active[path], state["npass"]) for path in range(2)]
        assert max(latency) + RESTART_SKIP >= 512 and abs(latency[0] - latency[1]) == 12, latency
        long_applies.append((apply_edge, latency))
        last_high = apply_edge + min(latency) + RESTART_SKIP
        crc = stim.read(last_high - 1 - 6, ADDR_STATUS, REFILLING)
        assert crc + 1 == last_high, (crc, last_high)
        crc = stim.read(crc + 2, ADDR_STATUS, status())
        assert crc + 1 == apply_edge + max(latency) + RESTART_SKIP + 1, crc
        crc = stim.read(crc + 2, PATH_BASE[0] + OFFSET_GATE_LAT, latency[0])
        crc = stim.read(crc + 2, PATH_BASE[1] + OFFSET_GATE_LAT, latency[1])
        cycle = apply_edge + max(latency) + 60
    assert cycle + 100 < stim.cycles, cycle
    stim, result = finish(stim)

    # Full-scale gate for exactly G + RESTART_SKIP + 1 drive edges from the restart edge
    for apply_edge, latency in long_applies:
        for path in range(2):
            end = apply_edge + 1 + latency[path] + RESTART_SKIP
            gate = result["gate%d" % path]
            assert (gate[apply_edge + 1:end + 1] == GATE_FULL).all(), (path, apply_edge)
            assert gate[end + 1] < GATE_FULL and result["valid%d" % path][end + 1 + DRIVE_PIPE], (path, end)

    # Refill flags as worked out above
    for path in range(2):
        worked = np.array([refilling(path, edge) for edge in range(1000, stim.cycles)])
        difference = np.nonzero(result["control"]["restart"][path][1000:] != worked)[0]
        assert difference.size == 0, (path, difference[:3] + 1000)
    return stim, result


# 13. Quarter-rate sawtooth on the last pass

SAWTOOTH = {"th_on": 0x3000_0000, "th_off": 0x2000_0000, "t_level": 0x7FFF, "lead": 16,
            "passes": built([(7, 16), (3, 1), (3, 1), (3, 1)])}
SAWTOOTH_QUIET = 28000
SAWTOOTH_LOUD = 30000
SAWTOOTH_LOW = 10000
SAWTOOTH_PERIOD = 1200


def sawtooth_steps(restart_edge, first, count, offset):
    # Loud bursts whose first floored gate value opens a window word, moved by offset samples
    latency = latency_of(SAWTOOTH, 1)
    length = 1 << SAWTOOTH["passes"][0][0]
    steps = []
    for number in range(count):
        cycle = first + SAWTOOTH_PERIOD * number
        while True:
            envelope = cycle + LATENCY - DRIVE_PIPE - latency - restart_edge
            if (envelope + ENV_FIXED + length - 1 - offset) % 4 == 0:
                break
            cycle += 1
        steps.append(cycle)
    return steps


@test
def sawtooth():
    stim = Stimulus("sawtooth", 5000)
    q = stim.power_up(tx=1)

    # One pass at L = 128, SPREAD 16, floor at full scale, on both paths
    cycle = stim.configure(q + 2, 0, SAWTOOTH)
    cycle = stim.configure(cycle + 2, 1, SAWTOOTH)
    cycle = stim.write(cycle + 2, ADDR_NPASS, 1)
    restart_edge = stim.apply(cycle + 2) + 3

    # Quiet samples just under TH_ON, so the peak output shows the gate, then loud bursts
    for path in range(2):
        stim.samples(path, q, np.full(stim.cycles, SAWTOOTH_QUIET), np.zeros(stim.cycles))
    bursts = {0: sawtooth_steps(restart_edge, 600, 3, 0), 1: sawtooth_steps(restart_edge, 600, 3, 2)}
    for path, steps in bursts.items():
        for cycle in steps:
            stim.samples(path, cycle, np.full(500, SAWTOOTH_LOUD), np.zeros(500))
            stim.samples(path, cycle + 500, np.full(300, SAWTOOTH_LOW), np.zeros(300))
    assert bursts[0][-1] + 800 + LATENCY < stim.cycles
    stim, result = finish(stim)
    rising = pbs_model.run(stim.arrays(), weights="rising")

    # The word-aligned ramps on path 0 are the model-level case, and rising weights would show.
    # The floor starts LEAD drive edges ahead of the first loud sample.
    shape = gate_shape("flat")
    for cycle in bursts[0]:
        floor = cycle + LATENCY - DRIVE_PIPE - SAWTOOTH["lead"]
        ramp = slice(floor - (shape["window"][1] - shape["window"][0]), floor)
        flat_line = quarter_rate_line(result["gate0"][ramp])
        rising_line = quarter_rate_line(rising["gate0"][ramp])
        assert result["gate0"][floor - 1] < GATE_FULL and result["gate0"][floor] == GATE_FULL, cycle
        assert abs(flat_line - shape["line_lsb"]) < 0.05, (cycle, flat_line, shape["line_lsb"])
        assert rising_line > 5 * flat_line, (cycle, rising_line, flat_line)
    for path in range(2):
        key = "peak%d" % path
        assert (rising[key] != result[key]).sum() > 100, path
    return stim, result


# 14. Packets and samples in an idle slot

IDLE_PASS = (4, 5)


@test
def idle_packets():
    rng = np.random.default_rng(1414)
    stim = Stimulus("idle_packets", 7600)
    q = stim.power_up(tx=1)
    traffic(stim, rng, q, 1700)

    # Packets after the last drain test, with the samples that carry them, before the gate closes
    stim.slot(1400, 0)
    drain_zero = 1400 + DRAIN_RESET * FRAME_RATIO
    cycle = stim.write(drain_zero + 30, ADDR_DRAIN, 24)
    stim.read(cycle + 2, ADDR_DRAIN, 24)

    # An APPLY that changes LOG_L, and a STATUS read, with the gate closed
    traffic(stim, rng, 2950, 3150)
    cycle = stim.write_path(3000, 0, OFFSET_PASS, pass_value(*IDLE_PASS))
    apply_edge = stim.apply(cycle + 2) + 2
    stim.read(apply_edge, ADDR_STATUS, status(restart0=1))

    # FORCE_ON with discarded samples, cleared while the idle enable is low
    traffic(stim, rng, 3580, 3760)
    cycle = stim.write(3600, ADDR_FORCE_ON, 1)
    force_off = stim.write(cycle + 60, ADDR_FORCE_ON, 0)

    # FORCE_ON set while samples are taken in a drain, and cleared once they are discarded
    stim.slot(4000, 1)
    traffic(stim, rng, 4000, 4650)
    stim.slot(4300, 0)
    stim.write(4360, ADDR_FORCE_ON, 1)
    late_force_off = stim.write(4700, ADDR_FORCE_ON, 0)

    # Next transmit slot: the queued response leaves, and no old sample with it
    stim.slot(6000, 1)
    traffic(stim, rng, 6000, stim.cycles)
    cycle = stim.read(6050, ACTIVE_VIEW | (PATH_BASE[0] + OFFSET_PASS), pass_value(*IDLE_PASS))
    stim.read(cycle + 2, ADDR_STATUS, status())
    stim, result = finish(stim)

    # Check the gate against hand-worked edges
    first_close = closed_after(result, 1400)
    assert first_close == drain_zero + LATENCY + 8, first_close
    refill = latency_of({"passes": [IDLE_PASS] + RESET_PASSES[1:]}) + RESTART_SKIP
    assert opened_after(result, first_close) == apply_edge + 1
    assert closed_after(result, apply_edge + 1) == apply_edge + refill + 2
    assert closed_after(result, force_off) == force_off + 3
    late_close = closed_after(result, late_force_off)
    assert late_close == 4300 + 24 * FRAME_RATIO + LATENCY + 8, late_close

    # Nothing valid leaves in the idle slot after the samples of the drain
    for path in range(2):
        valid = result["valid%d" % path]
        assert valid[first_close - 8] and not valid[first_close - 7:4000 + LATENCY].any()
        assert valid[late_close - 8] and not valid[late_close - 7:6000 + LATENCY].any()
    return stim, result


# 15. clk_frm reset during a drain

@test
def reset_frm_drain():
    rng = np.random.default_rng(1515)
    stim = Stimulus("reset_frm_drain", 6400)
    q = stim.power_up(tx=1)
    traffic(stim, rng, q, 1600)

    # Reset 20 clk_frm cycles into a drain whose count has run out
    stim.slot(1200, 0)
    stim.reset_frm(1200 + 20 * FRAME_RATIO + 3, RESET_FRM_MIN * FRAME_RATIO + 2)

    # Reset 20 clk_frm cycles into a longer drain that is still counting
    stim.slot(3000, 1)
    traffic(stim, rng, 3000, 3600)
    stim.write(3050, ADDR_DRAIN, 40)
    stim.slot(3300, 0)
    stim.reset_frm(3300 + 20 * FRAME_RATIO + 5, RESET_FRM_MIN * FRAME_RATIO)

    # Next transmit slot
    stim.slot(5000, 1)
    traffic(stim, rng, 5000, stim.cycles)
    stim, result = finish(stim)

    # The release starts a new drain, and the gate closes once the last sample has left
    gate = result["control"]["gate_pass"]
    for strobe, last in ((1200, 1599), (3300, 3599)):
        close = closed_after(result, strobe)
        expect = (last + LATENCY) // FRAME_RATIO * FRAME_RATIO + FRAME_RATIO + 1
        assert close == expect, (strobe, close, expect)
        assert gate[strobe:close].all()
        for path in range(2):
            assert result["valid%d" % path][last + LATENCY] and not result["valid%d" % path][last + LATENCY + 1]
    return stim, result


# 16. Framing after lost bytes

@test
def framing():
    rng = np.random.default_rng(1616)
    stim = Stimulus("framing", 3000)
    q = stim.power_up(tx=1)
    traffic(stim, rng, q, stim.cycles, rms=3000)
    th_on = PATH_BASE[0] + OFFSET_TH_ON

    # Five idle bytes after the reset are too few
    assert stim.write(q + 5, PATH_BASE[1] + OFFSET_TH_ON, 0x1234_5678, idle=5, taken=False) == q + 11

    # A write of 0x0D00A110 to ID with its header hit by a bit error, then idle bytes
    body = [WRITE_HEADER, ADDR_ID, 0x0D, 0x00, 0xA1, 0x10]
    assert pbs_model.crc8(body) == 0x7D and pbs_model.crc8([WRITE_HEADER, th_on, 0x7D, 0, 0, 0]) == 0
    corrupt = [WRITE_HEADER ^ 0x10] + body[1:] + [pbs_model.crc8(body)]
    cycle = stim.send(1100, corrupt, taken=False)
    cycle = stim.read(cycle + 2, th_on, TH_ON_RESET)
    cycle = stim.read(cycle + 2, ADDR_FRAME_ERRORS, 1)
    cycle = stim.read(cycle + 2, ADDR_CRC_ERRORS, 0)
    cycle = stim.read(cycle + 2, PATH_BASE[1] + OFFSET_TH_ON, TH_ON_RESET)

    # Five idle bytes after a packet are too few, six are enough
    cycle = stim.write(cycle + 40, ADDR_DRAIN, 0x21)
    short = stim.write(cycle + 1 + 5, ADDR_DRAIN, 0x05, idle=5, taken=False)
    assert short == cycle + 5 + 7, short
    cycle = stim.read(short + 2, ADDR_DRAIN, 0x21)
    full = stim.write(cycle + 1 + IDLE_RUN, ADDR_DRAIN, 0x0A)
    assert full == cycle + IDLE_RUN + 7, full
    cycle = stim.read(full + 2, ADDR_DRAIN, 0x0A)

    # Six idle bytes broken by another byte are not six in a row
    drain_body = [WRITE_HEADER, ADDR_DRAIN, 0x00, 0x00, 0x00, 0x07]
    broken = [0x5A, 0x00, 0x00, 0x00] + drain_body + [pbs_model.crc8(drain_body)]
    cycle = stim.send(cycle + 1 + 3, broken, idle=3, taken=False)
    cycle = stim.read(cycle + 2, ADDR_DRAIN, 0x0A)
    cycle = stim.read(cycle + 2, ADDR_FRAME_ERRORS, 1)

    # The same write cut by a clk_dfe reset that ends just after its header
    header = stim.send(cycle + 300, body + [pbs_model.crc8(body)], taken=False) - 6
    stim.reset_dfe(header - 1 - RESET_DFE_MIN)
    cycle = stim.read(header + 60, th_on, TH_ON_RESET)
    cycle = stim.read(cycle + 2, ADDR_FRAME_ERRORS, 0)
    stim.read(cycle + 2, ADDR_DRAIN, DRAIN_RESET)
    assert header + LATENCY + 200 < stim.cycles, header
    stim, result = finish(stim)

    # The first byte out of reset is the address
    first = header + 1
    assert not result["control"]["in_reset"][first] and result["control"]["in_reset"][first - 1]

    # Were one idle byte enough, the decoder would take a packet in each of the five cases
    one_idle = pbs_model.run(stim.arrays(), idle_run=1)
    assert len(one_idle["control"]["framed"]) == len(result["control"]["framed"]) + 5
    return stim, result


# 17. 18-bit rotated sample at the gate multiplier

WIDE = {"th_on": 0x0100_0000, "th_off": 0x0080_0000, "t_level": 0x4000, "lead": 4,
        "passes": built([(3, 1), (3, 2), (3, 1), (3, 2)])}
WIDE_SAMPLE = 30000
WIDE_PEAK = 22500
WIDE_ROUNDING = 2100
ROUNDING_EDGES = np.array([8191, 8192, -8191, -8192, -8193, 8193])


@test
def drive_width():
    stim = Stimulus("drive_width", 4400)
    q = stim.power_up(tx=1)

    # W_RE 0x6000 on path 0, and the same weight on the imaginary part of path 1
    cycle = stim.configure(q + 2, 0, dict(WIDE, w_re=0x6000, w_im=0x0000))
    cycle = stim.configure(cycle + 2, 1, dict(WIDE, w_re=0x0000, w_im=0x6000))
    stim.apply(cycle + 2)
    for path in range(2):
        stim.samples(path, q, np.full(stim.cycles, WIDE_SAMPLE), np.zeros(stim.cycles))

    # Weights of one LSB put both parts of the rotated sample on their rounding edges
    edges = np.resize(ROUNDING_EDGES, stim.cycles - WIDE_ROUNDING)
    for path in range(2):
        stim.samples(path, WIDE_ROUNDING, edges, np.roll(edges, path + 1))
    switch = WIDE_ROUNDING + LATENCY - DRIVE_COEF - 20
    cycle = stim.write_path(switch - 60, 0, OFFSET_W_RE, 0x0001)
    cycle = stim.write_path(cycle + 2, 1, OFFSET_W_IM, 0x0001)
    apply_edge = stim.apply(cycle + 2) + 2
    assert apply_edge <= switch
    stim, result = finish(stim)

    # A gate of 0x4000 on a rotated sample of 45000 gives 22500, on I for path 0 and on Q for path 1
    gate = result["gate0"][np.maximum(np.arange(stim.cycles) - DRIVE_PIPE, 0)]
    steady = np.nonzero(result["valid0"] & (gate == WIDE["t_level"]))[0]
    steady = steady[steady <= apply_edge + DRIVE_COEF]
    assert steady.size > 1500, steady.size
    assert (result["peak0"][steady] == WIDE_PEAK).all()
    assert (result["peak1"][steady] == WIDE_PEAK << 16).all()
    rotated = (0x6000 * WIDE_SAMPLE + (1 << 13)) >> 14
    assert rotated == 45000 and (0x4000 * rotated + (1 << 14)) >> 15 == WIDE_PEAK

    # Each part of each path shows both roundings of a half-LSB
    late = np.arange(WIDE_ROUNDING + LATENCY + 10, stim.cycles)
    for key in ("peak0", "peak1"):
        for shift in (0, 16):
            parts = set(((result[key][late] >> shift) & 0xFFFF).tolist())
            assert parts == {0, 1}, (key, shift, parts)
    return stim, result


# Runs of the bench: each test starts from its own reset, and a segment follows the last test
RUNS = [
    (["workload"], None),
    (["idle", "idle_packets"], "test_mode"),
    (["packets"], "counters"),
    (["apply_limits", "framing"], None),
    (["latency"], None),
    (["flags"], None),
    (["merges", "sawtooth"], None),
    (["reset_dfe"], None),
    (["reset_frm", "reset_frm_drain"], "reset_frm_gate"),
    (["reset_min"], None),
    (["toggle", "drive_width"], None),
    (["restart"], None),
]
TESTS = {name: TESTS[name] for tests, _ in RUNS for name in tests}
