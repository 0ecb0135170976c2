#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from plcmodel import host  # noqa: E402

PHY_RESET_NS = 10.0e6
PHY_RESET_SLACK_NS = 0.1e6
PULSE_CYCLES = 64
SCLK_NS = 100.0
MDC_NS = 400.0
SINGLE_REPORT_WAIT_NS = 12300.0 + 1800.0
EIGHT_REPORT_WAIT_NS = 26800.0
# Interface, Frame counters
RX_DROP_COUNT_NS = 100.0
FLUSH_TAIL_NS = 80.0
DSP_RESET_TAIL_NS = 100.0
FRAMES_SENT_COUNT_NS = 60.0
RX_DISCARDED_ADDRESS = 0x0045


def wire_bytes(words, path, index):
    try:
        return bytes(int(word, 16) for word in words)
    except ValueError:
        raise ValueError("frame %s of %s carries unknown bits" % (index, os.path.basename(path))) from None


def read_wire(path):
    frames = []
    if not os.path.exists(path):
        return frames
    with open(path) as f:
        for line in f:
            words = line.split()
            if len(words) < 8:
                continue
            frames.append({
                "index": int(words[0]), "start": float(words[3]) / 1000.0,
                "end": float(words[4]) / 1000.0, "errors": int(words[5]),
                "unknown": int(words[6]), "length": int(words[7]),
                "bytes": wire_bytes(words[8:], path, words[0]),
            })
    return frames


def read_log(path):
    events = []
    with open(path) as f:
        for line in f:
            words = line.split()
            if len(words) >= 2:
                events.append((float(words[0]), words[1:]))
    return events


def read_stimulus_frames(path):
    frames = []
    with open(path) as f:
        for line in f:
            words = line.split()
            if words and words[0] == "load":
                with open(words[1]) as loaded:
                    lines = [["frame"] + row.split() for row in loaded if row.strip()]
            else:
                lines = [words]
            for words in lines:
                if words and words[0] == "frame":
                    fault, fault_at, count = words[1], int(words[2]), int(words[4])
                    frames.append((fault, fault_at, bytes(int(word, 16) for word in words[5:5 + count])))
    return frames


def kind_of(frame):
    data = frame["bytes"]
    if len(data) < 8 + 15 or data[20:22] != b"\x88\xb5":
        return None
    return data[22]


def good_fcs(frame):
    data = frame["bytes"]
    return (frame["errors"] == 0 and len(data) > 12 and data[:8] == bytes([0x55] * 7 + [0xD5])
            and host.fcs(data[8:-4]) == data[-4:])


def response_key(data):
    payload = data[8 + 14:]
    return int.from_bytes(payload[2:6], "big"), int.from_bytes(payload[6:8], "big")


def add_discard(data):
    frame = bytearray(data[8:-4])
    count = frame[14 + 14]
    for index in range(count):
        offset = 14 + 16 + 8 * index
        if frame[offset] == 0 and frame[offset + 1] == host.DONE and \
                int.from_bytes(frame[offset + 2:offset + 4], "big") == RX_DISCARDED_ADDRESS:
            value = (int.from_bytes(frame[offset + 4:offset + 8], "big") + 1) & 0xFFFFFFFF
            frame[offset + 4:offset + 8] = value.to_bytes(4, "big")
    return host.wire(bytes(frame))


# clk_dsp resets, each from its assertion to its release
def dsp_resets(events):
    spans = []
    for time, w in events:
        if w[:2] == ["reset", "dsp"]:
            spans.append([time, None])
        elif w[:2] == ["release", "dsp"] and spans and spans[-1][1] is None:
            spans[-1][1] = time
    return spans


# Interface, Resets: a frame that ends during a clk_dsp reset or in the 100 ns after it may or
# may not be counted
def near_dsp_reset(spans, begin, end):
    return any(start <= end and (release is None or release + DSP_RESET_TAIL_NS >= begin)
               for start, release in spans)


# counter steps as (time, name), one per unit, a drop to a lower value being a reset
def counter_steps(events):
    steps = []
    last = {}
    for time, w in events:
        if w[0] == "count":
            name, value = w[1], int(w[2])
            if name in last and value > last[name]:
                steps += [(time, name)] * (value - last[name])
            last[name] = value
    return steps


class Check:
    def __init__(self, directory):
        self.directory = directory
        self.failures = []
        self.lines = []

    def fail(self, text):
        self.failures.append(text)

    def expect(self, condition, text):
        if not condition:
            self.fail(text)
        return condition

    def run(self):
        directory = self.directory
        with open(os.path.join(directory, "expected.json")) as f:
            expected = json.load(f)
        self.expected = expected
        checks = expected["checks"]
        log_path = os.path.join(directory, "bench.log")
        if not os.path.exists(log_path):
            self.fail("no bench log")
            return
        events = read_log(log_path)
        frames = read_wire(os.path.join(directory, "wire.log"))
        self.events = events

        # bench completion and its own errors
        words = [event[1] for event in events]
        ends = [w for w in words if w[0] == "end"]
        if self.expect(ends, "bench did not finish"):
            self.expect(ends[0][-1] == "0", "bench reported %s errors" % ends[0][-1])
        for time, w in events:
            if w[0] in ("error", "timeout"):
                self.fail("%.1f ns: %s" % (time, " ".join(w)))

        self.counts = counter_steps(events)
        probes = self.check_probes(frames, events)
        self.check_frames(frames, checks, probes)
        self.check_source(os.path.join(directory, "source.log"),
                          os.path.join(directory, "stimulus.txt"))
        self.check_events(events, checks)
        self.check_phy_reset(events, expected["phy_reset"])
        self.check_transmit_order(frames, events, checks)
        self.check_tx_resets(frames, events)
        self.check_rx_drops(events, checks)
        self.check_frames_sent(frames, events)
        self.check_values(frames, checks)

    def check_frames(self, frames, checks, probes):
        expected = self.expected
        self.expect(all(frame["unknown"] == 0 for frame in frames), "unknown bits in a frame")
        cut = [frame for frame in frames if frame["errors"]]
        allowed = checks.get("cut_frames", 0)
        self.expect(len(cut) == allowed, "%d frames with TX_ER, %d expected" % (len(cut), allowed))
        answered = [probe for probe, outcome in probes if outcome == "executed"]
        total = checks.get("frames", expected["frames"]) + len(answered)
        self.expect(len(frames) == total, "%d frames on the wire, %d expected" % (len(frames), total))

        # responses to probes are compared in check_probes, and a probe counted in
        # RX_DISCARDED raises every later read of that counter by one
        responses = [frame for frame in frames if kind_of(frame) == host.RESPONSE and not frame["errors"]
                     and response_key(frame["bytes"]) not in
                     [(probe["session"], probe["sequence"]) for probe in answered]]
        wanted = [bytes.fromhex(text) for text in expected["responses"]]
        for probe, outcome in probes:
            if outcome == "discarded":
                wanted = wanted[:probe["after"]] + [add_discard(want) for want in wanted[probe["after"]:]]
        self.expect(len(responses) == len(wanted),
                    "%d responses, %d expected" % (len(responses), len(wanted)))
        for index, (frame, want) in enumerate(zip(responses, wanted)):
            got = frame["bytes"]
            if index in expected["masks"]:
                # the source address and FCS of a request that rewrote DEVICE_MAC are not compared
                skip = set(range(14, 20)) | set(range(len(want) - 4, len(want)))
            else:
                skip = set()
            differ = [i for i in range(max(len(got), len(want)))
                      if i not in skip and (i >= len(got) or i >= len(want) or got[i] != want[i])]
            if differ:
                self.fail("response %d differs from byte %d: got %s, expected %s" % (
                    index, differ[0] - 8, got[8:].hex(), want[8:].hex()))

        for frame in frames:
            if kind_of(frame) in (host.REPORT, host.CAPTURE_DATA) and not frame["errors"]:
                self.expect(good_fcs(frame), "frame %d has a bad FCS" % frame["index"])

    def check_source(self, source_path, stimulus_path):
        sent = read_wire(source_path)
        frames = read_stimulus_frames(stimulus_path)
        if not self.expect(len(sent) >= len(frames),
                           "phy model sent %d of %d frames" % (len(sent), len(frames))):
            return
        for index, ((fault, fault_at, frame), got) in enumerate(zip(frames, sent)):
            data = got["bytes"]
            length = len(frame)
            if fault == "runt":
                frame = frame[:40]
            elif fault == "oversize":
                frame = frame + bytes(1600 - length)
            elif fault == "other_destination":
                frame = bytes([0x02] + [0x5A + i for i in range(1, 6)]) + frame[6:]
            elif fault == "other_ethertype":
                frame = frame[:12] + b"\x08\x00" + frame[14:]
            want = host.wire(frame)
            if fault == "bad_fcs":
                want = want[:-3] + bytes([want[-3] ^ 0x01]) + want[-2:]
            if fault == "link_drop":
                want = want[:8 + (fault_at if fault_at >= 0 else length // 2)]
            self.expect(data == want, "phy model frame %d (%s) differs from its bytes" % (index, fault))
            self.expect((got["errors"] > 0) == (fault == "rx_er"),
                        "phy model frame %d RX_ER %d" % (index, got["errors"]))

    def check_events(self, events, checks):
        expected = self.expected
        captures = []
        spi = []
        mdio = []
        pulses = {"soft_reset_tx": [], "soft_reset_rx": []}
        configs = []
        for time, w in events:
            if w[0] == "capture":
                captures.append([int(value, 16) for value in w[1:]])
            elif w[0] == "spi":
                spi.append((int(w[1]), int(w[2]), int(w[3], 16)))
            elif w[0] == "mdio":
                mdio.append((int(w[1]), int(w[2]), int(w[3]), int(w[4], 16)))
            elif w[0] in pulses:
                pulses[w[0]].append(int(w[1]))
            elif w[0] == "config":
                configs.append([int(value, 16) for value in w[1:]])
            elif w[0] == "sclk_shortest" and spi:
                self.expect(abs(float(w[1]) - SCLK_NS) < 1.0, "SCLK period %s ns" % w[1])
            elif w[0] == "mdc_shortest" and mdio:
                self.expect(abs(float(w[1]) - MDC_NS) < 1.0, "MDC period %s ns" % w[1])

        want = [[c["session"], c["sequence"], c["start"], c["count"], c["mask"], c["destination"],
                 c["source"]] for c in expected["capture"]]
        self.expect(captures == want, "capture commands %s, expected %s" % (captures, want))

        want_spi = []
        responders = host.Responders()
        for command in expected["spi"]:
            answer = responders.spi(command)
            word = command & 0xFFFFFF
            want_spi.append((command >> 24 & 3, 24, word if answer is None else (word & ~0xFF) | answer))
        self.expect(spi == want_spi, "adc transfers %s, expected %s" % (
            [(a, b, "%06x" % w) for a, b, w in spi], [(a, b, "%06x" % w) for a, b, w in want_spi]))

        want_mdio = []
        responders = host.Responders()
        for command in expected["mdio"]:
            answer = responders.mdio(command)
            want_mdio.append((command >> 30 & 3, command >> 21 & 31, command >> 16 & 31,
                              command & 0xFFFF if answer is None else answer))
        self.expect(mdio == want_mdio, "mdio frames %s, expected %s" % (mdio, want_mdio))

        for name in pulses:
            count = expected[name]
            self.expect(len(pulses[name]) == count, "%d %s pulses, %d expected" % (
                len(pulses[name]), name, count))
            self.expect(all(width == PULSE_CYCLES for width in pulses[name]),
                        "%s pulse widths %s cycles" % (name, pulses[name]))

        want_configs = []
        for c in expected["config"]:
            want_configs.append(c["thresh"] + [c["mask_ratio"], c["alpha"], c["epoch_hops"],
                                               c["hold_hops"], c["merge_tol"], c["zc_adc_latency"],
                                               c["zc_glitch"], c["host_mac"], c["device_mac"],
                                               c["soft_reset"]])
        self.expect(configs == want_configs, "configuration outputs %s, expected %s" % (
            [[hex(v) for v in c] for c in configs], [[hex(v) for v in c] for c in want_configs]))

    def check_phy_reset(self, events, requested):
        releases = [time for time, w in events if w[0] == "release" and w[1] == "dsp"]
        changes = [(time, w[1]) for time, w in events if w[0] == "phy_reset_n"]
        end = events[-1][0] if events else 0.0
        if not self.expect(releases, "clk_dsp never released"):
            return
        start = releases[0]
        level = None
        for time, value in changes:
            if time <= start:
                level = value
        self.expect(level == "0", "phy_reset_n is %s when clk_dsp leaves reset" % level)

        # every low phase after a release lasts 10 ms
        low_since = start
        falls = 0
        for time, value in changes:
            if time <= start:
                continue
            if value == "1" and low_since is not None:
                width = time - low_since
                self.expect(PHY_RESET_NS <= width <= PHY_RESET_NS + PHY_RESET_SLACK_NS,
                            "phy_reset_n low for %.3f ms" % (width / 1e6))
                low_since = None
            elif value == "0" and low_since is None:
                low_since = time
                falls += 1
            elif value not in ("0", "1"):
                self.fail("phy_reset_n is %s at %.1f ns" % (value, time))
        if low_since is not None and end - low_since > PHY_RESET_NS + PHY_RESET_SLACK_NS:
            self.fail("phy_reset_n still low %.3f ms after it fell" % ((end - low_since) / 1e6))
        self.expect(falls == requested, "%d PHY resets, %d requested" % (falls, requested))

    def check_transmit_order(self, frames, events, checks):
        reports = [frame for frame in frames if kind_of(frame) == host.REPORT and not frame["errors"]]
        queued = [(time, int(w[1])) for time, w in events if w[0] == "report_queued"]
        numbers = [int.from_bytes(frame["bytes"][24:26], "big") for frame in reports]
        lost = checks.get("lost_reports", [])
        queued = [(time, number) for time, number in queued if number not in lost]
        self.expect(numbers == [number for _, number in queued],
                    "reports sent %s, queued %s" % (numbers, [number for _, number in queued]))

        if "report_behind_capture" in checks:
            kinds = [kind_of(frame) for frame in frames]
            first = kinds.index(host.CAPTURE_DATA) if host.CAPTURE_DATA in kinds else None
            if self.expect(first is not None and first + 1 < len(kinds)
                           and kinds[first + 1] == host.REPORT,
                           "the report does not follow the capture frame, order %s" % kinds):
                wait = frames[first + 1]["end"] - queued[0][0]
                self.lines.append("report left %.0f ns after it was queued" % wait)
                self.expect(wait <= SINGLE_REPORT_WAIT_NS, "report waited %.0f ns" % wait)

        if "eight_reports" in checks:
            kinds = [kind_of(frame) for frame in frames]
            first = kinds.index(host.REPORT) if host.REPORT in kinds else None
            self.expect(first is not None and kinds[first:first + 8] == [host.REPORT] * 8,
                        "the eight reports are not sent back to back, order %s" % kinds)
            if len(reports) >= 8 and queued:
                wait = reports[7]["end"] - queued[0][0]
                self.lines.append("eighth report left %.0f ns after the first was queued" % wait)
                self.expect(wait <= EIGHT_REPORT_WAIT_NS, "eight reports took %.0f ns" % wait)
            later = [k for k in kinds[first + 8:] if k == host.CAPTURE_DATA] if first is not None else []
            self.expect(len(later) >= 1, "no capture frame after the reports")

        if "order" in checks:
            kinds = [kind_of(frame) for frame in frames]
            self.expect(kinds == checks["order"], "frame types on the wire %s, expected %s" % (
                ["%02x" % k if k is not None else "-" for k in kinds],
                ["%02x" % k for k in checks["order"]]))

        if "response_after_release" in checks:
            releases = [time for time, w in events if w[:2] == ["release", "tx"]]
            responses = [frame for frame in frames if kind_of(frame) == host.RESPONSE]
            index = checks["response_after_release"]
            self.expect(len(releases) >= 2 and len(responses) > index
                        and responses[index]["start"] > releases[1],
                        "response %d is not sent after the clk_tx reset" % index)

        if "cut_kind" in checks:
            cut = [kind_of(frame) for frame in frames if frame["errors"]]
            self.expect(all(kind == checks["cut_kind"] for kind in cut),
                        "cut frames of type %s" % cut)

    # Frames sent across a receive reset are judged by the rules of Frame counters and
    # Resets. rx_frame lines give the rxc edges of the first byte, the delimiter and the
    # first data byte, and the time RX_DV fell. The reset runs from its assertion to the
    # edge that releases it.
    def check_probes(self, frames, events):
        probes = self.expected.get("probes", [])
        if not probes:
            return []
        received = {}
        for time, w in events:
            if w[0] == "rx_frame":
                received[int(w[1])] = [float(value) for value in w[2:6]]
        resets = []
        for time, w in events:
            if w[:2] == ["reset", "rx"]:
                resets.append([time, None])
            elif w[:2] == ["release", "rx"] and resets and resets[-1][1] is None:
                resets[-1][1] = time
        answers = {response_key(frame["bytes"]): frame for frame in frames
                   if kind_of(frame) == host.RESPONSE and not frame["errors"]}
        discards = [time for time, name in self.counts if name == "RX_DISCARDED"]

        outcomes = []
        for probe in probes:
            if not self.expect(probe["frame"] in received, "probe frame %d never ended" % probe["frame"]):
                continue
            start, sfd, data, end = received[probe["frame"]]
            before = [reset for reset in resets if reset[0] < end]
            asserted, released = before[-1] if before else (None, None)
            if asserted is not None and released is None:
                released = float("inf")
            if asserted is None or start > released:
                allowed = {"executed"}
            elif asserted < sfd < released or start <= asserted < end:
                allowed = {"lost"}
            elif data <= released + FLUSH_TAIL_NS:
                allowed = {"discarded", "executed"}
            else:
                allowed = {"executed"}
            # the documents do not say on which side of the reset a delimiter taken at the
            # releasing edge itself falls, so either reading is accepted
            if asserted is not None and sfd == released:
                allowed.add("lost")

            key = (probe["session"], probe["sequence"])
            counted = [time for time in discards if end < time <= end + RX_DROP_COUNT_NS]
            outcome = "executed" if key in answers else "discarded" if counted else "lost"
            if key in answers and counted:
                self.fail("probe frame %d was executed and counted" % probe["frame"])
            if outcome == "executed" and probe["response"] is not None:
                self.expect(answers[key]["bytes"] == bytes.fromhex(probe["response"]),
                            "response to probe frame %d differs" % probe["frame"])
            where = "delimiter %+.0f ns, first data byte %+.0f ns from the end of the reset" % (
                sfd - released, data - released) if released is not None else "no receive reset"
            self.lines.append("probe frame %d %s, %s" % (probe["frame"], outcome, where))
            self.expect(outcome in allowed, "probe frame %d %s, the rules allow %s (%s)" % (
                probe["frame"], outcome, " or ".join(sorted(allowed)), where))
            outcomes.append((probe, outcome))
        return outcomes

    # each clk_tx reset placed by reset_tx_at: first sampled where intended, and the frame cut
    # or whole as Frame counters gives
    def check_tx_resets(self, frames, events):
        wanted = self.expected.get("tx_resets", [])
        placed = []
        for time, w in events:
            if w[0] == "reset_tx_at":
                placed.append([int(w[1]), int(w[2]), int(w[3]), None])
            elif w[0] == "tx_reset_first" and placed and placed[-1][3] is None:
                placed[-1][3] = int(w[1])
        falls = [int(w[1]) for time, w in events if w[0] == "tx_en_fall"]
        if not self.expect(len(placed) == len(wanted),
                           "%d transmit resets placed, %d in the case" % (len(placed), len(wanted))):
            return
        for (index, end_edge, position, first), want in zip(placed, wanted):
            if not self.expect(position == want["position"] and first == end_edge - position,
                               "transmit reset for position %d first sampled at %s, %d edges before "
                               "the end" % (want["position"], first, end_edge - first if first else 0)):
                continue
            if not self.expect(index < len(frames) and index < len(falls),
                               "frame %d of a transmit reset not on the wire" % index):
                continue
            frame = frames[index]
            size = want["bytes"]
            if position >= 2:
                ok = frame["errors"] == 1 and frame["length"] <= size and falls[index] <= end_edge
            elif position == 1:
                ok = (frame["errors"] == 1 and frame["length"] == size + 1 and falls[index] == end_edge + 1
                      and host.fcs(frame["bytes"][8:size - 4]) == frame["bytes"][size - 4:size])
            else:
                ok = frame["errors"] == 0 and frame["length"] == size and falls[index] == end_edge
            self.expect(ok, "reset %d edges before the end of frame %d: %d bytes, %d with TX_ER, TX_EN fell "
                        "at edge %+d" % (position, index, frame["length"], frame["errors"],
                                          falls[index] - end_edge))

    # every frame dropped without a record is counted within the bound after RX_DV falls
    def check_rx_drops(self, events, checks):
        names = {"fcs": "RX_FCS_ERRORS", "discarded": "RX_DISCARDED"}
        ends = [float(w[5]) for time, w in events if w[0] == "rx_frame"]
        drops = [(time, names[w[1]]) for time, w in events if w[0] == "rx_drop"]
        steps = list(self.counts)
        spans = dsp_resets(events)
        used = set()
        worst = 0.0
        for time, name in drops:
            step = [t for t, n in steps if n == name and time <= t <= time + 30.0]
            ended = [end for end in ends if end <= time]
            if ended and near_dsp_reset(spans, ended[-1], time):
                continue
            if not step or not ended:
                self.fail("drop at %.1f ns not counted, or with no frame before it" % time)
                continue
            steps.remove((step[0], name))
            if ended[-1] in used:
                self.fail("two drops counted for the frame that ended at %.1f ns" % ended[-1])
            used.add(ended[-1])
            worst = max(worst, step[0] - ended[-1])
            if step[0] - ended[-1] > RX_DROP_COUNT_NS:
                self.fail("frame ending at %.1f ns counted in %s %.1f ns later" % (
                    ended[-1], name, step[0] - ended[-1]))
        if drops:
            self.lines.append("%d frames dropped without a record, each counted within %.0f ns of RX_DV "
                              "falling" % (len(drops), worst))
        least = checks.get("rx_drops_min", 0)
        self.expect(len(drops) >= least, "%d frames dropped without a record, at least %d expected" % (
            len(drops), least))
        if checks.get("rx_conservation"):
            sent = len(read_wire(os.path.join(self.directory, "source.log")))
            read = [int(w[1]) for time, w in events if w[0] == "frame_received"]
            self.expect(read and read[0] + len(drops) == sent,
                        "%s frames read by the bridge and %d dropped, %d sent" % (
                            read[0] if read else "no", len(drops), sent))

    # one FRAMES_SENT step for each report and response that left the pins whole, within the
    # bound after TX_EN fell, and none for any other frame
    def check_frames_sent(self, frames, events):
        falls = [float(w[2]) for time, w in events if w[0] == "tx_en_fall"]
        steps = [time for time, name in self.counts if name == "FRAMES_SENT"]
        spans = dsp_resets(events)
        whole = [fall for frame, fall in zip(frames, falls)
                 if not frame["errors"] and kind_of(frame) in (host.REPORT, host.RESPONSE)]
        steps = [time for time in steps if not near_dsp_reset(spans, time - FRAMES_SENT_COUNT_NS, time)]
        whole = [fall for fall in whole if not near_dsp_reset(spans, fall, fall + FRAMES_SENT_COUNT_NS)]
        self.expect(len(falls) == len(frames), "%d falls of TX_EN for %d frames" % (len(falls), len(frames)))
        worst = 0.0
        for fall in whole:
            step = [time for time in steps if fall < time <= fall + FRAMES_SENT_COUNT_NS]
            if not step:
                self.fail("frame ending at %.1f ns not counted in FRAMES_SENT within %.0f ns" % (
                    fall, FRAMES_SENT_COUNT_NS))
                continue
            steps.remove(step[0])
            worst = max(worst, step[0] - fall)
        for time in steps:
            self.fail("FRAMES_SENT counted at %.1f ns with no whole frame before it" % time)
        if whole:
            self.lines.append("%d frames counted in FRAMES_SENT, each within %.0f ns of TX_EN falling" % (
                len(whole), worst))


    # values given by the case for every operation on one address, in the order the responses
    # leave, so that a rule shared by the model and the design is still checked from the case
    def check_values(self, frames, checks):
        for item in checks.get("values", []):
            address = host.address_of(item["address"])
            seen = []
            for frame in frames:
                data = frame["bytes"]
                if kind_of(frame) != host.RESPONSE or frame["errors"] or len(data) < 8 + 14 + 16:
                    continue
                payload = data[8 + 14:]
                for index in range(payload[14]):
                    operation = payload[16 + 8 * index:24 + 8 * index]
                    if len(operation) == 8 and int.from_bytes(operation[2:4], "big") == address:
                        seen.append(int.from_bytes(operation[4:8], "big"))
            if self.expect(seen == item["values"], "%s operations give %s, expected %s" % (
                    item["address"], seen, item["values"])):
                self.lines.append("%s operations give %s as expected" % (item["address"], seen))


def replace_line(path, test, change):
    with open(path) as f:
        lines = f.readlines()
    for index, line in enumerate(lines):
        if test(line):
            lines[index] = change(line)
            break
    else:
        raise ValueError("no line to plant a fault in " + path)
    with open(path, "w") as f:
        f.writelines(lines)


def flip_last_byte(line):
    words = line.split()
    words[-1] = "%02x" % (int(words[-1], 16) ^ 0x01)
    return " ".join(words) + "\n"


def edit_expected(directory, change):
    path = os.path.join(directory, "expected.json")
    with open(path) as f:
        expected = json.load(f)
    change(expected)
    with open(path, "w") as f:
        json.dump(expected, f)


def flip_response_byte(expected):
    data = bytearray.fromhex(expected["responses"][0])
    data[8 + 14 + 9] ^= 0x01
    expected["responses"][0] = data.hex()


PLANTED = [
    ("wrong expected response byte", lambda d: edit_expected(d, flip_response_byte)),
    ("one frame too many expected", lambda d: edit_expected(d, lambda e: e.update(frames=e["frames"] + 1))),
    ("one more transmit reset expected",
     lambda d: edit_expected(d, lambda e: e.update(soft_reset_tx=e["soft_reset_tx"] + 1))),
    ("response byte changed on the wire",
     lambda d: replace_line(os.path.join(d, "wire.log"), lambda line: " 88 b5 11 " in line, flip_last_byte)),
    ("phy model frame changed",
     lambda d: replace_line(os.path.join(d, "source.log"), lambda line: True, flip_last_byte)),
    ("capture command mask changed",
     lambda d: replace_line(os.path.join(d, "bench.log"), lambda line: " capture " in line,
                            lambda line: line.replace(" fff ", " ffe ", 1))),
    ("configuration output changed",
     lambda d: replace_line(os.path.join(d, "bench.log"), lambda line: " config " in line,
                            lambda line: line.replace(" config 35a", " config 35b"))),
    ("early phy reset release",
     lambda d: replace_line(os.path.join(d, "bench.log"), lambda line: " release dsp" in line,
                            lambda line: line + "%.1f phy_reset_n 1\n" % (float(line.split()[0]) + 5.0e6))),
    ("bench error line", lambda d: replace_line(os.path.join(d, "bench.log"), lambda line: True,
                                                lambda line: line + "0.0 error planted\n")),
    ("bench did not finish", lambda d: replace_line(os.path.join(d, "bench.log"),
                                                    lambda line: " end errors" in line, lambda line: "")),
    ("FRAMES_SENT counted late", lambda d: replace_line(
        os.path.join(d, "bench.log"), lambda line: " count FRAMES_SENT 1" in line,
        lambda line: "%.1f%s" % (float(line.split()[0]) + 100.0, line[line.index(" "):]))),
    ("dropped frame never counted", lambda d: replace_line(
        os.path.join(d, "bench.log"), lambda line: " rx_frame 1 " in line,
        lambda line: line + "%.1f rx_drop discarded\n" % (float(line.split()[0]) + 20.0))),
]


def selftest(directory, out):
    import shutil

    original = Check(directory)
    original.run()
    if original.failures:
        print("- the run to plant faults in fails by itself: " + original.failures[0])
        return 1
    missed = 0
    for index, (name, plant) in enumerate(PLANTED):
        copy = os.path.join(out, "planted_%d" % index)
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(directory, copy)
        try:
            plant(copy)
        except ValueError as error:
            print("- %s: %s" % (name, error))
            missed += 1
            continue
        check = Check(copy)
        try:
            check.run()
        except (OSError, ValueError, KeyError, IndexError) as error:
            check.fail(repr(error))
        if check.failures:
            print("caught %s: %s" % (name, check.failures[0][:100]))
        else:
            print("- missed %s" % name)
            missed += 1
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["prepare", "check", "selftest"])
    parser.add_argument("path")
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.action == "prepare":
        with open(args.path) as f:
            case = json.load(f)
        case.setdefault("name", os.path.splitext(os.path.basename(args.path))[0])
        host.prepare(case, args.out)
        return 0

    if args.action == "selftest":
        return selftest(args.path, args.out)

    check = Check(args.path)
    try:
        check.run()
    except (OSError, ValueError, KeyError, IndexError) as error:
        check.fail("checker could not run: %r" % error)
    name = os.path.basename(os.path.normpath(args.path))
    for line in check.lines:
        print(line)
    for line in check.failures[:30]:
        print("- " + line)
    print("%s %s" % ("FAIL" if check.failures else "PASS", name))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
