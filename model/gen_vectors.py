#!/usr/bin/env python3
# PBS bench vector generator

import argparse
import json
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pbs_model
from constants import *
from stimulus import *
import scenarios

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
MAX_LINES = 16384
JUDGE_FROM = 8

# Readings of the specification that the vectors must not depend on, and the tests exempted
ALTERNATE_READINGS = [
    ({"inflight_rule": "counter"}, ()),
    ({"reset_clears_inflight": False}, ()),
    ({"dfe_reset_edge": "withheld"}, ()),
]


def tdata(i_part, q_part):
    return ((q_part & 0xFFFF) << 16) | (i_part & 0xFFFF)


def unity_main(result):
    # Every setting of the run leaves G_MAIN at its reset value on both paths
    settings = [pbs_model.path_settings(regs, path) for _, regs in result["control"]["events"] for path in range(2)]
    return all(entry["g_main"] == G_MAIN_RESET for entry in settings)


def stimulus_words(stim, result):
    control = (stim.rst_dfe_n << 3) | (stim.rst_frm_n << 2) | (stim.strobe << 1) | stim.tx
    checks = (~result["control"]["gate_pass"]).astype(np.int64) << 1
    checks |= 1 if unity_main(result) else 0
    valids = (stim.valid[1] << 1) | stim.valid[0]
    marker = stim.marker.copy()
    marker[-1] |= MARK_LAST
    words = []
    in0 = tdata(stim.data_i[0], stim.data_q[0])
    in1 = tdata(stim.data_i[1], stim.data_q[1])
    for line in range(stim.cycles):
        word = int(marker[line]) << 80
        word |= int(control[line]) << 76
        word |= int(checks[line]) << 74
        word |= int(valids[line]) << 72
        word |= int(stim.user[line]) << 64
        word |= int(in1[line]) << 32
        word |= int(in0[line])
        words.append("%021x" % word)
    return words


def expected_words(result):
    cycles = result["control"]["cycles"]
    valid0 = result["valid0"]
    valid1 = result["valid1"]
    valids = (valid0 << 3) | (valid0 << 2) | (valid1 << 1) | valid1
    words = []
    for line in range(cycles):
        word = (1 if line >= JUDGE_FROM else 0) << 140
        word |= int(valids[line]) << 136
        word |= int(result["tuser"][line]) << 128
        word |= int(result["main0"][line]) << 96
        word |= int(result["peak0"][line]) << 64
        word |= int(result["main1"][line]) << 32
        word |= int(result["peak1"][line])
        words.append("%036x" % word)
    return words


def decode_responses(result):
    control = result["control"]
    edges = control["edge_clock"].size
    source = np.arange(edges) - LATENCY
    fill = control["edge_fill"]
    live = (~control["edge_reset"]) & (source >= fill) & (source >= 0)
    live &= control["slot_valid"][0][np.clip(source, 0, edges - 1)]
    responses = []
    current = None
    for byte, valid, reset in zip(control["edge_tuser"].tolist(), live.tolist(), control["edge_reset"].tolist()):
        if reset:
            current = None
        if not valid:
            continue
        if current is None:
            if byte == RESPONSE_HEADER:
                current = [byte]
            else:
                assert byte == 0, "stray response byte 0x%02x" % byte
        else:
            current.append(byte)
            if len(current) == 7:
                assert pbs_model.crc8(current[:6]) == current[6], "bad response CRC"
                responses.append((current[1], int.from_bytes(bytes(current[2:6]), "big")))
                current = None
    return responses


def check_reads(stim, result):
    responses = decode_responses(result)
    expected = [(address, value) for address, value, dropped in stim.expected_reads if not dropped]
    assert len(responses) == len(expected), "%s: %d responses for %d reads" % (
        stim.name, len(responses), len(expected))
    checked = 0
    for number, ((address, value), (got_address, got_value)) in enumerate(zip(expected, responses)):
        assert address == got_address, "%s: response %d for 0x%02x, expected 0x%02x" % (
            stim.name, number, got_address, address)
        mask = 0xFFFF_FFFF
        if isinstance(value, tuple):
            value, mask = value
        if value is not None:
            assert value == got_value & mask, "%s: read 0x%02x gave 0x%x, expected 0x%x" % (
                stim.name, address, got_value, value)
            checked += 1
    return len(responses), checked


def check_framing(stim, result):
    framed = set(result["control"]["framed"])
    for header, crc, taken in stim.packets:
        assert (crc in framed) == taken, "%s: packet at cycle %d %s" % (
            stim.name, header, "not taken" if taken else "taken against the framing rule")


def same_outputs(first, second):
    keys = ["valid0", "valid1", "main0", "main1", "peak0", "peak1", "tuser"]
    for key in keys:
        difference = np.nonzero(first[key][JUDGE_FROM:] != second[key][JUDGE_FROM:])[0]
        if difference.size:
            return "%s from cycle %d" % (key, difference[0] + JUDGE_FROM)
    return None


def main_value(tdata):
    # Main output at unity gain: the input with -32768 saturated
    parts = [(tdata >> shift) & 0xFFFF for shift in (0, 16)]
    parts = [np.where(part == 0x8000, 0x8001, part) for part in parts]
    return (parts[1] << 16) | parts[0]


def check_flight(stim, result):
    # A valid output leaves exactly LATENCY cycles after its sample, never across a clock stop
    stopped = ~result["control"]["gate_pass"]
    for path in range(2):
        valid = result["valid%d" % path].astype(bool)
        assert not (valid & stopped).any(), "%s: TVALID high while the clock is stopped" % stim.name
        leaving = np.nonzero(valid)[0]
        assert leaving.size == 0 or leaving[0] >= LATENCY, "%s: output before LATENCY" % stim.name
        late = leaving[stim.valid[path][leaving - LATENCY] == 0]
        assert late.size == 0, "%s: path %d sample leaves late at cycle %d" % (stim.name, path, late[0])
        if unity_main(result):
            source = tdata(stim.data_i[path], stim.data_q[path])[leaving - LATENCY]
            wrong = leaving[result["main%d" % path][leaving] != main_value(source)]
            assert wrong.size == 0, "%s: path %d main output at cycle %d" % (stim.name, path, wrong[0])


def write_case(stim, result):
    header = "// Generated by model/gen_vectors.py from the reference model. Do not edit."
    stim_path = os.path.join(CASES, stim.name + ".stim.hex")
    expect_path = os.path.join(CASES, stim.name + ".expect.hex")
    with open(stim_path, "w") as handle:
        handle.write(header + "\n")
        handle.write("\n".join(stimulus_words(stim, result)) + "\n")
    with open(expect_path, "w") as handle:
        handle.write(header + "\n")
        handle.write("\n".join(expected_words(result)) + "\n")
    return os.path.getsize(stim_path) + os.path.getsize(expect_path)


def main():
    parser = argparse.ArgumentParser(description="Generate the pbs bench vectors")
    parser.add_argument("tests", nargs="*", help="tests to generate (default: all)")
    parser.add_argument("--check-only", action="store_true", help="run the model without writing files")
    arguments = parser.parse_args()

    os.makedirs(CASES, exist_ok=True)
    names = arguments.tests or list(scenarios.TESTS)
    total_bytes = 0
    total_cycles = 0
    started = time.time()
    for name in names:
        # Build the stimulus and run the model
        stim, result = scenarios.TESTS[name]()
        assert stim.name == name
        assert stim.cycles <= MAX_LINES, "%s is longer than the bench memory" % name

        # Check the read responses against the scenario
        responses, checked = check_reads(stim, result)
        check_framing(stim, result)
        check_flight(stim, result)

        # Check that no unsettled reading of the specification shows
        for options, exempt in ALTERNATE_READINGS:
            if name in exempt:
                continue
            other = pbs_model.run(stim.arrays(), **options)
            difference = same_outputs(result, other)
            assert difference is None, "%s depends on %s: %s" % (name, options, difference)

        size = 0 if arguments.check_only else write_case(stim, result)
        total_bytes += size
        total_cycles += stim.cycles
        valid_out = int(result["valid0"].sum() + result["valid1"].sum())
        print("%-16s %6d cycles  %3d responses (%3d checked)  %6d valid outputs  %8d bytes" % (
            name, stim.cycles, responses, checked, valid_out, size))
    print("all tests: %d cycles, %.1f MB, %.1f s" % (total_cycles, total_bytes / 1e6, time.time() - started))

    runs = []
    for tests, segment in scenarios.RUNS:
        runs.append("+test=%s" % ",".join(tests) + (" +segment=%s" % segment if segment else ""))
    if not arguments.check_only and not arguments.tests:
        with open(os.path.join(ROOT, "tb", "runs.json"), "w") as handle:
            json.dump(runs, handle, indent=1)
            handle.write("\n")


if __name__ == "__main__":
    main()
