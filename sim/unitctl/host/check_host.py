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
                "bytes": bytes(int(word, 16) for word in words[8:]),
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

        self.check_frames(frames, checks)
        self.check_source(os.path.join(directory, "source.log"),
                          os.path.join(directory, "stimulus.txt"))
        self.check_events(events, checks)
        self.check_phy_reset(events, expected["phy_reset"])
        self.check_transmit_order(frames, events, checks)

    def check_frames(self, frames, checks):
        expected = self.expected
        self.expect(all(frame["unknown"] == 0 for frame in frames), "unknown bits in a frame")
        cut = [frame for frame in frames if frame["errors"]]
        allowed = checks.get("cut_frames", 0)
        self.expect(len(cut) == allowed, "%d frames with TX_ER, %d expected" % (len(cut), allowed))
        total = checks.get("frames", expected["frames"])
        self.expect(len(frames) == total, "%d frames on the wire, %d expected" % (len(frames), total))

        responses = [frame for frame in frames if kind_of(frame) == host.RESPONSE and not frame["errors"]]
        wanted = [bytes.fromhex(text) for text in expected["responses"]]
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
