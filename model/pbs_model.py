# PBS reference model

import numpy as np

from constants import *


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ CRC_POLY) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate_input(value):
    return np.maximum(value, -SAMPLE_MAX)


# Register map

SHADOW_MASKS = {ADDR_NPASS: MASK_NPASS}
for _base in PATH_BASE:
    SHADOW_MASKS[_base + OFFSET_TH_ON] = MASK_TH
    SHADOW_MASKS[_base + OFFSET_TH_OFF] = MASK_TH
    SHADOW_MASKS[_base + OFFSET_T_LEVEL] = MASK_T_LEVEL
    SHADOW_MASKS[_base + OFFSET_LEAD] = MASK_LEAD
    SHADOW_MASKS[_base + OFFSET_W_RE] = MASK_COEF
    SHADOW_MASKS[_base + OFFSET_W_IM] = MASK_COEF
    SHADOW_MASKS[_base + OFFSET_G_MAIN] = MASK_COEF
    for _p in range(PASSES):
        SHADOW_MASKS[_base + OFFSET_PASS + _p] = MASK_PASS


def reset_settings():
    regs = {ADDR_NPASS: NPASS_RESET}
    for base in PATH_BASE:
        regs[base + OFFSET_TH_ON] = TH_ON_RESET
        regs[base + OFFSET_TH_OFF] = TH_OFF_RESET
        regs[base + OFFSET_T_LEVEL] = T_LEVEL_RESET
        regs[base + OFFSET_LEAD] = LEAD_RESET
        regs[base + OFFSET_W_RE] = W_RE_RESET
        regs[base + OFFSET_W_IM] = W_IM_RESET
        regs[base + OFFSET_G_MAIN] = G_MAIN_RESET
        for p in range(PASSES):
            regs[base + OFFSET_PASS + p] = PASS_RESET
    return regs


def pass_fields(value):
    return value & 0x7, (value >> 8) & 0x3F


def path_settings(regs, path):
    base = PATH_BASE[path]
    return {
        "th_on": regs[base + OFFSET_TH_ON],
        "th_off": regs[base + OFFSET_TH_OFF],
        "t_level": regs[base + OFFSET_T_LEVEL],
        "lead": regs[base + OFFSET_LEAD],
        "w_re": signed16(regs[base + OFFSET_W_RE]),
        "w_im": signed16(regs[base + OFFSET_W_IM]),
        "g_main": signed16(regs[base + OFFSET_G_MAIN]),
        "passes": [pass_fields(regs[base + OFFSET_PASS + p]) for p in range(PASSES)],
        "npass": regs[ADDR_NPASS],
    }


def gate_latency(lead, passes, npass):
    total = lead + ENV_FIXED + GATE_FIXED
    for log_l, spread in passes[:min(npass, PASSES)]:
        total += 4 * (spread + 2) + (1 << log_l) - 1 + PASS_FIXED
    return total


def settings_latency(settings):
    return gate_latency(settings["lead"], settings["passes"], settings["npass"])


def restart_fields(regs, path):
    base = PATH_BASE[path]
    fields = [regs[ADDR_NPASS], regs[base + OFFSET_T_LEVEL], regs[base + OFFSET_LEAD]]
    fields += [regs[base + OFFSET_PASS + p] for p in range(PASSES)]
    return fields


def range_error(regs):
    npass = regs[ADDR_NPASS]
    if npass < NPASS_MIN or npass > PASSES:
        return True
    for base in PATH_BASE:
        for p in range(PASSES):
            log_l, spread = pass_fields(regs[base + OFFSET_PASS + p])
            if log_l < LOG_L_MIN or log_l > LOG_L_MAX:
                return True
            if spread < SPREAD_MIN or spread > SPREAD_MAX:
                return True
    return False


# Control at every clk_dfe edge

def run_control(stim, inflight_rule="spec", reset_clears_inflight=True, dfe_reset_edge="passed", idle_run=IDLE_RUN):
    cycles = len(stim["rst_dfe_n"])
    rst_dfe_n = stim["rst_dfe_n"].tolist()
    rst_frm_n = stim["rst_frm_n"].tolist()
    valid = [stim["valid"][0].tolist(), stim["valid"][1].tolist()]
    user = stim["user"].tolist()
    strobe = stim["strobe"].tolist()
    tx = stim["tx"].tolist()

    # Clock edge traces
    gate_pass = [False] * cycles
    in_reset = [False] * cycles
    enable_trace = [False] * cycles
    idle_trace = [False] * cycles
    restart_trace = [[False] * cycles, [False] * cycles]

    # Datapath edge traces
    edge_clock = []
    edge_reset = []
    edge_fill = []
    edge_tuser = []
    slot_valid = [[], []]

    # Reset synchronizers start asserted, as the bench holds both resets at time zero
    dfe_sync = [0, 0]
    frm_sync = [0, 0]
    dfe_was_reset = True
    frm_was_reset = True

    # Idle controller
    idle_enable = 1
    draining = False
    drain_count = 0
    discard = False
    last_valid_edge = None

    # Register bank
    shadow = reset_settings()
    active = reset_settings()
    force_on = 0
    drain = DRAIN_RESET
    crc_errors = 0
    frame_errors = 0
    read_drops = 0
    status_cause = 0
    restart = [1, 1]
    restart_clear = [None, None]
    gate_lat = [settings_latency(path_settings(active, p)) for p in range(2)]

    # Decoder and response queue
    decoder = "hunt"
    idle_count = 0
    packet = []
    actions = {}
    captures = {}
    waiting = []
    sending = None
    send_position = 0

    # Datapath events
    fill_edge = 0
    pending_restart = [None, None]
    epochs = [[], []]
    events = [(-1, dict(active))]
    responses = []
    applies = []
    framed = []

    # Root gate enable
    # rst_dfe_n raises the enable as soon as it falls, so the edge after it may pass only in part.
    # The reading "withheld" holds that edge back. The clk_frm reset has no term of its own, since
    # it sets idle_enable at the first clk_frm edge at which it is in force.
    dfe_reset_before = True

    def enable_now():
        dfe_term = dfe_sync[1] == 0 and (dfe_reset_edge == "passed" or dfe_reset_before)
        return bool(idle_enable or dfe_term or restart[0] or restart[1] or force_on)

    def read_value(address):
        base_address = address & 0x7F
        view = active if address & ACTIVE_VIEW else shadow
        if base_address in SHADOW_MASKS:
            return view[base_address]
        if base_address == ADDR_ID:
            return ID_VALUE
        if base_address == ADDR_STATUS:
            value = status_cause
            value |= STATUS_RESTART[0] if restart[0] else 0
            value |= STATUS_RESTART[1] if restart[1] else 0
            value |= STATUS_CLOCK_ON if enable_now() else 0
            return value
        if base_address == ADDR_LATENCY:
            return LATENCY
        if base_address == ADDR_FORCE_ON:
            return force_on
        if base_address == ADDR_DRAIN:
            return drain
        if base_address == ADDR_CRC_ERRORS:
            return crc_errors
        if base_address == ADDR_FRAME_ERRORS:
            return frame_errors
        if base_address == ADDR_READ_DROPS:
            return read_drops
        for path in range(2):
            if base_address == PATH_BASE[path] + OFFSET_GATE_LAT:
                return gate_lat[path]
        return 0

    for t in range(cycles):
        # Assert resets asynchronously
        if not rst_dfe_n[t]:
            dfe_sync = [0, 0]
        if not rst_frm_n[t]:
            frm_sync = [0, 0]
        dfe_reset = dfe_sync[1] == 0
        frm_reset = frm_sync[1] == 0
        frame_edge = t % FRAME_RATIO == FRAME_PHASE

        # Decide the root gate from the state after the previous edge
        passes_edge = enable_now()
        gate_pass[t] = passes_edge
        in_reset[t] = dfe_reset
        edge_index = len(edge_clock)
        taken = [passes_edge and not dfe_reset and not discard and bool(valid[p][t]) for p in range(2)]

        # Idle controller on clk_frm
        if frame_edge:
            if frm_reset:
                idle_enable = 1
                draining = False
                drain_count = 0
                discard = False
                frm_was_reset = True
            else:
                strobe_now = bool(strobe[t]) or frm_was_reset
                frm_was_reset = False
                if strobe_now:
                    if tx[t]:
                        idle_enable = 1
                        draining = False
                        discard = False
                    else:
                        draining = True
                        drain_count = drain
                        discard = discard or drain_count == 0
                elif draining:
                    if drain_count:
                        drain_count -= 1
                        discard = discard or drain_count == 0
                    else:
                        in_flight = False
                        if last_valid_edge is not None:
                            in_flight = edge_index - last_valid_edge <= LATENCY
                        if inflight_rule == "spec" and (taken[0] or taken[1]):
                            in_flight = True
                        if not in_flight:
                            idle_enable = 0
                            draining = False

        # Datapath edge
        main0_valid = False
        if passes_edge:
            edge_clock.append(t)
            edge_reset.append(dfe_reset)
            for p in range(2):
                slot_valid[p].append(taken[p])
            if dfe_reset:
                fill_edge = edge_index + 1
                if reset_clears_inflight:
                    last_valid_edge = None
            elif taken[0] or taken[1]:
                last_valid_edge = edge_index
            edge_fill.append(fill_edge)
            source = edge_index - LATENCY
            main0_valid = not dfe_reset and source >= fill_edge and slot_valid[0][source]
            for p in range(2):
                if pending_restart[p] is not None and not dfe_reset:
                    epochs[p].append((edge_index, pending_restart[p]))
                pending_restart[p] = None

        # Register bank, decoder and queue on the ungated clock
        tuser = 0
        if dfe_reset:
            if active != reset_settings():
                events.append((t, reset_settings()))
            shadow = reset_settings()
            active = reset_settings()
            force_on = 0
            drain = DRAIN_RESET
            crc_errors = 0
            frame_errors = 0
            read_drops = 0
            status_cause = 0
            restart = [1, 1]
            restart_clear = [None, None]
            gate_lat = [settings_latency(path_settings(active, p)) for p in range(2)]
            decoder = "hunt"
            idle_count = 0
            packet = []
            actions = {}
            captures = {}
            waiting = []
            sending = None
            send_position = 0
            dfe_was_reset = True
        else:
            # Restart both paths after a reset
            if dfe_was_reset:
                dfe_was_reset = False
                for p in range(2):
                    restart_clear[p] = t + gate_lat[p] + RESTART_SKIP - 1
                    epochs[p].append((edge_index - 1, path_settings(active, p)))

            # Clear finished refills
            for p in range(2):
                if restart_clear[p] == t:
                    restart[p] = 0
                    restart_clear[p] = None

            # Send read responses
            queue_full = len(waiting) >= QUEUE_DEPTH
            if main0_valid:
                if sending is not None:
                    send_position += 1
                    if send_position < 7:
                        tuser = sending[send_position]
                    else:
                        sending = None
                elif waiting:
                    sending = waiting.pop(0)
                    send_position = 0
                    tuser = sending[0]
                    responses.append((t, sending))

            # Act on packets whose CRC byte came two edges ago
            action = actions.pop(t, None)
            if action is not None:
                kind, address, value = action
                if kind == "crc":
                    crc_errors = min(crc_errors + 1, COUNTER_MAX)
                elif kind == "read":
                    if queue_full:
                        read_drops = min(read_drops + 1, COUNTER_MAX)
                    else:
                        body = [RESPONSE_HEADER, address] + list(captures.pop(t).to_bytes(4, "big"))
                        waiting.append(body + [crc8(body)])
                elif address in SHADOW_MASKS:
                    shadow[address] = value & SHADOW_MASKS[address]
                elif address == ADDR_FORCE_ON:
                    force_on = value & MASK_FORCE_ON
                elif address == ADDR_DRAIN:
                    drain = value & MASK_DRAIN
                elif address == ADDR_APPLY and value & 1:
                    cause = STATUS_RANGE if range_error(shadow) else 0
                    latency = [settings_latency(path_settings(shadow, p)) for p in range(2)]
                    for p in range(2):
                        if latency[p] > G_MAX:
                            cause |= STATUS_LIMIT[p]
                    restarted = [False, False]
                    if cause:
                        status_cause = STATUS_REFUSED | cause
                    else:
                        status_cause = 0
                        for p in range(2):
                            if restart_fields(shadow, p) != restart_fields(active, p):
                                restart[p] = 1
                                restart_clear[p] = t + latency[p] + RESTART_SKIP + 1
                                pending_restart[p] = path_settings(shadow, p)
                                restarted[p] = True
                        active = dict(shadow)
                        gate_lat = latency
                        events.append((t, dict(active)))
                    applies.append((t, status_cause, restarted, latency))

            # Frame the configuration byte stream
            if valid[0][t]:
                byte = user[t]
                if decoder == "hunt":
                    idle_count = idle_count + 1 if byte == IDLE_BYTE else 0
                    if idle_count == idle_run:
                        decoder = "wait"
                        idle_count = 0
                elif decoder == "wait":
                    if byte in (WRITE_HEADER, READ_HEADER):
                        decoder = "packet"
                        packet = [byte]
                    elif byte != IDLE_BYTE:
                        frame_errors = min(frame_errors + 1, COUNTER_MAX)
                        decoder = "hunt"
                        idle_count = 0
                else:
                    packet.append(byte)
                    if len(packet) == 7:
                        decoder = "hunt"
                        idle_count = 0
                        framed.append(t)
                        value = int.from_bytes(bytes(packet[2:6]), "big")
                        if crc8(packet[:6]) != packet[6]:
                            actions[t + 2] = ("crc", None, None)
                        elif packet[0] == READ_HEADER:
                            actions[t + 2] = ("read", packet[1], None)
                        else:
                            actions[t + 2] = ("write", packet[1], value)

        if passes_edge:
            edge_tuser.append(tuser)

        # Note whether the clk_dfe reset was in force at this edge
        dfe_reset_before = dfe_reset

        # Release the reset synchronizers
        if rst_dfe_n[t]:
            dfe_sync = [1, dfe_sync[0]]
        if frame_edge and rst_frm_n[t]:
            frm_sync = [1, frm_sync[0]]

        # Capture read values as they stand after this edge
        pending = actions.get(t + 1)
        if pending is not None and pending[0] == "read":
            captures[t + 1] = read_value(pending[1])

        enable_trace[t] = enable_now()
        idle_trace[t] = bool(idle_enable)
        restart_trace[0][t] = bool(restart[0])
        restart_trace[1][t] = bool(restart[1])

    return {
        "cycles": cycles,
        "gate_pass": np.array(gate_pass),
        "in_reset": np.array(in_reset),
        "enable": np.array(enable_trace),
        "idle_enable": np.array(idle_trace),
        "restart": np.array(restart_trace),
        "edge_clock": np.array(edge_clock, dtype=np.int64),
        "edge_reset": np.array(edge_reset, dtype=bool),
        "edge_fill": np.array(edge_fill, dtype=np.int64),
        "edge_tuser": np.array(edge_tuser, dtype=np.int64),
        "slot_valid": np.array(slot_valid, dtype=bool).reshape(2, -1),
        "epochs": epochs,
        "events": events,
        "responses": responses,
        "applies": applies,
        "framed": framed,
    }


# Gate pipeline as streams

def hysteresis(above_on, above_off):
    index = np.arange(len(above_on))
    last_on = np.maximum.accumulate(np.where(above_on, index, -1))
    last_break = np.maximum.accumulate(np.where(~above_off, index, -1))
    return (last_on >= 0) & (last_on >= last_break)


def window_sum(values, length):
    total = np.concatenate(([0], np.cumsum(values)))
    index = np.arange(len(values))
    return total[index + 1] - total[np.maximum(index + 1 - length, 0)]


MERGE_STATS = None


def merge_window(value, flag, log_l, spread, t_level, weights="flat"):
    count = len(value)
    length = 1 << log_l

    # Boxcar cascade
    first = window_sum(value, length) >> log_l
    second = window_sum(first, length) >> log_l
    clipped = np.minimum(second, GATE_FULL)
    centre_flag = np.zeros(count, dtype=bool)
    if count >= length:
        centre_flag[length - 1:] = flag[:count - length + 1]

    # Floor and shortfall
    floored = np.where(centre_flag, np.maximum(clipped, t_level), clipped)
    shortfall = floored - clipped

    # Merge pair shortfalls into the word SPREAD behind
    groups = (count + 3) // 4
    words = np.zeros(groups * 4, dtype=np.int64)
    words[:count] = floored
    words = words.reshape(groups, 4)
    errors = np.zeros(groups * 4, dtype=np.int64)
    errors[:count] = shortfall
    errors = errors.reshape(groups, 4)
    first_pair = errors[:, 0] + errors[:, 1]
    second_pair = errors[:, 2] + errors[:, 3]
    if groups > spread:
        if weights == "flat":
            added = (first_pair[spread:] >> 2) + (second_pair[spread:] >> 2)
            added = np.repeat(added[:, None], 4, axis=1)
        else:
            # Rising weights (1, 2, 3, 4)/16, kept to show the quarter-rate tone that they leave
            weight = np.arange(1, 5, dtype=np.int64)
            added = ((first_pair[spread:, None] * weight) >> 4) + ((second_pair[spread:, None] * weight) >> 4)
        target = words[:groups - spread] + added
        if MERGE_STATS is not None:
            both = (first_pair[spread:] > 0) & (second_pair[spread:] > 0)
            MERGE_STATS.append((spread, int(both.sum()), int((target > GATE_FULL).sum())))
        words[:groups - spread] = np.minimum(target, GATE_FULL)
    merged = words.reshape(-1)[:count]
    return {"clipped": clipped, "floored": floored, "merged": merged, "flag": centre_flag}


def reshape_pass(value, flag, log_l, spread, t_level, weights="flat"):
    count = len(value)
    window = merge_window(value, flag, log_l, spread, t_level, weights)

    # Read the window out SPREAD + 2 words later
    shift = 4 * (spread + 2) + PASS_FIXED
    out_value = np.zeros(count, dtype=np.int64)
    out_flag = np.zeros(count, dtype=bool)
    if count > shift:
        out_value[shift:] = window["merged"][:count - shift]
        out_flag[shift:] = window["flag"][:count - shift]
    return out_value, out_flag


def active_series(control, field, path, edges):
    event_clock = np.array([e[0] for e in control["events"]], dtype=np.int64)
    values = np.array([path_settings(e[1], path)[field] for e in control["events"]], dtype=np.int64)
    edge_clock = control["edge_clock"]
    clock = edge_clock[np.clip(edges, 0, len(edge_clock) - 1)]
    position = np.searchsorted(event_clock, clock - 1, side="right") - 1
    return values[np.maximum(position, 0)]


def epoch_gate(control, path, start, stop, settings, power, th_on, th_off, weights="flat"):
    count = stop - start
    latency = settings_latency(settings)
    edges = control["edge_clock"].size
    fill = control["edge_fill"]
    slot_valid = control["slot_valid"][path]

    # Envelope compare and hysteresis
    j = np.arange(count)
    envelope_edge = start + j
    slot = envelope_edge - (LATENCY - DRIVE_PIPE) + latency
    slot_index = np.clip(slot, 0, edges - 1)
    present = (j > RESTART_SKIP) & (slot >= 0) & (slot >= fill[np.clip(envelope_edge, 0, edges - 1)])
    present &= slot_valid[slot_index]
    compare_edge = np.clip(envelope_edge + ENV_CMP, 0, edges - 1)
    sample_power = power[slot_index]
    above = hysteresis(present & (sample_power >= th_on[compare_edge]),
                       present & (sample_power >= th_off[compare_edge]))

    # Target register with lead
    lead = settings["lead"]
    total = np.concatenate(([0], np.cumsum(above)))
    newest = j - ENV_FIXED
    oldest = newest - lead
    hits = total[np.clip(newest + 1, 0, count)] - total[np.clip(oldest, 0, count)]
    flag = (newest >= 0) & (hits > 0)
    value = np.where(flag, settings["t_level"], 0).astype(np.int64)

    # Reshaping passes
    for log_l, spread in settings["passes"][:settings["npass"]]:
        value, flag = reshape_pass(value, flag, log_l, spread, settings["t_level"], weights)

    # Gate register and full scale during the refill
    gate = np.full(count, GATE_FULL, dtype=np.int64)
    gate[GATE_FIXED:] = value[:count - GATE_FIXED] if count > GATE_FIXED else gate[GATE_FIXED:]
    gate[:min(count, latency + RESTART_SKIP + 1)] = GATE_FULL
    return gate


def run_datapath(stim, control, weights="flat"):
    edge_clock = control["edge_clock"]
    edges = edge_clock.size
    outputs = {}
    for path in range(2):
        # Samples per datapath edge
        clock = edge_clock
        i_part = saturate_input(stim["data_i"][path][clock].astype(np.int64))
        q_part = saturate_input(stim["data_q"][path][clock].astype(np.int64))
        power = i_part * i_part + q_part * q_part

        # Gate per drive edge
        th_on = active_series(control, "th_on", path, np.arange(edges))
        th_off = active_series(control, "th_off", path, np.arange(edges))
        gate = np.full(edges, GATE_FULL, dtype=np.int64)
        epochs = control["epochs"][path]
        for number, (start, settings) in enumerate(epochs):
            stop = epochs[number + 1][0] if number + 1 < len(epochs) else edges
            if stop > start:
                gate[start:stop] = epoch_gate(control, path, start, stop, settings, power, th_on, th_off, weights)

        # Drive stage
        x = np.arange(edges)
        source = x - LATENCY
        source_index = np.clip(source, 0, edges - 1)
        live = (~control["edge_reset"]) & (source >= 0) & (source >= control["edge_fill"])
        live &= control["slot_valid"][path][source_index]
        sample_i = i_part[source_index]
        sample_q = q_part[source_index]
        coef_edge = x - DRIVE_COEF
        g_main = active_series(control, "g_main", path, coef_edge)
        w_re = active_series(control, "w_re", path, coef_edge)
        w_im = active_series(control, "w_im", path, coef_edge)
        slot_gate = gate[np.clip(x - DRIVE_PIPE, 0, edges - 1)]

        main_i = np.clip((g_main * sample_i + (1 << 13)) >> 14, -SAMPLE_MAX, SAMPLE_MAX)
        main_q = np.clip((g_main * sample_q + (1 << 13)) >> 14, -SAMPLE_MAX, SAMPLE_MAX)
        product_re = w_re * sample_i - w_im * sample_q
        product_im = w_re * sample_q + w_im * sample_i
        rounded_re = (product_re + (1 << 13)) >> 14
        rounded_im = (product_im + (1 << 13)) >> 14
        peak_i = np.clip((slot_gate * rounded_re + (1 << 14)) >> 15, -SAMPLE_MAX, SAMPLE_MAX)
        peak_q = np.clip((slot_gate * rounded_im + (1 << 14)) >> 15, -SAMPLE_MAX, SAMPLE_MAX)

        main = np.where(live, ((main_q & 0xFFFF) << 16) | (main_i & 0xFFFF), 0)
        peak = np.where(live, ((peak_q & 0xFFFF) << 16) | (peak_i & 0xFFFF), 0)
        outputs[path] = (live, main, peak, gate)
    return outputs


def hold_at_clock(control, per_edge):
    cycles = control["cycles"]
    edge_clock = control["edge_clock"]
    position = np.searchsorted(edge_clock, np.arange(cycles), side="right") - 1
    held = per_edge[np.maximum(position, 0)]
    return np.where(position >= 0, held, 0)


def run(stim, weights="flat", **options):
    control = run_control(stim, **options)
    outputs = run_datapath(stim, control, weights)
    result = {"control": control}
    for path in range(2):
        live, main, peak, gate = outputs[path]
        result["valid%d" % path] = hold_at_clock(control, live.astype(np.int64))
        result["main%d" % path] = hold_at_clock(control, main)
        result["peak%d" % path] = hold_at_clock(control, peak)
        result["gate%d" % path] = gate
    result["tuser"] = hold_at_clock(control, control["edge_tuser"])
    return result
