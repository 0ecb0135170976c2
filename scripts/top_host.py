import os

from plcmodel import host

# instants and ticks differ by this much after the bench's reset release, so a
# capture given by instant can be placed before the run
TICK_PER_INSTANT_OFFSET = 17

REPORT_TYPE = 0x01
TICK_WRAP = 1 << 48

# status registers whose values come from the running design, checked only
# against the expectations a step gives
DYNAMIC = {address for address in host.STATUS if address != 0x007F}


def steps(scenario):
    return scenario.get("bench", {}).get("host", [])


def frame_type(frame):
    body = frame["data"][8:]
    if len(body) < 15:
        return None
    return body[14]


def capture_start(request):
    if "start_instant" in request:
        return int(request["start_instant"]) + TICK_PER_INSTANT_OFFSET
    return int(request["start"])


def request_frames(scenario):
    device = host.Device()
    frames = []
    for step in steps(scenario):
        if "capture" in step:
            step = dict(step)
            step["capture"] = dict(step["capture"], start=capture_start(step["capture"]))
        frame = host.build_frame(step, device)
        request = step.get("request") or step.get("capture")
        frames.append((1.0e6 * float(step["at_us"]), request.get("fault", "none"),
                       int(request.get("fault_at", -1)), int(request.get("gap", 12)), frame))
    return frames


def prepare(scenario, out):
    with open(os.path.join(out, "host.txt"), "w") as f:
        for time_ps, fault, fault_at, gap, frame in request_frames(scenario):
            f.write("%.0f %s %d %d %d %s\n" % (time_ps, fault, fault_at, gap, len(frame),
                                               " ".join("%02x" % b for b in frame)))


def body_of(frame):
    body = frame["data"][8:]
    return body[:-4]


def board_resets(info):
    return [when for _, when in info.get("board_reset", [])]


def expected_responses(scenario, info):
    # the reference bridge sees every request in time order, and a board reset
    # between two requests restarts it
    device = host.Device()
    resets = sorted(board_resets(info))
    expected = []
    for step, (time_ps, fault, fault_at, _, frame) in zip(steps(scenario),
                                                          request_frames(scenario)):
        while resets and resets[0] < time_ps:
            device.reset()
            resets.pop(0)
        request = step.get("request") or step.get("capture")
        if request.get("lost"):
            continue
        if "capture" in step:
            device.capture_answer = {"result": step["capture"].get("result",
                                                                   host.CAPTURE_ACCEPTED),
                                     "cont": 0, "end": 0}
        response = device.receive(frame, fault, fault_at)
        if response is not None:
            expected.append((step, time_ps, host.parse_response(response)))
    return expected


def compare_response(result, step, seen, wanted):
    name = "response"
    label = "request at %.1f us" % float(step["at_us"])
    for field in ("destination", "source", "type", "session", "sequence", "result", "flags",
                  "current", "count"):
        if seen[field] != wanted[field]:
            result.fail(name, "%s: %s 0x%x, expected 0x%x" % (label, field, seen[field],
                                                              wanted[field]))
            return False
    checks = step.get("expect", {})
    for index, (mine, theirs) in enumerate(zip(seen["operations"], wanted["operations"])):
        code, status, address, value = mine
        if (code, status, address) != theirs[:3]:
            result.fail(name, "%s: operation %d is %s, expected %s" % (label, index, mine[:3],
                                                                       theirs[:3]))
            return False
        register = host.STATUS.get(address)
        if register in checks:
            mask, level = checks[register]
            if value & mask != level:
                result.fail(name, "%s: %s reads 0x%x, expected 0x%x under mask 0x%x" %
                            (label, register, value, level, mask))
                return False
        elif address not in DYNAMIC and value != theirs[3]:
            result.fail(name, "%s: operation %d reads 0x%x, expected 0x%x" % (label, index,
                                                                             value, theirs[3]))
            return False
    return True


def tick_table(ticks):
    _, tick, samples, valid, _, _ = ticks
    return {int(t): (samples[n], valid[n]) for n, t in enumerate(tick)}


def stored(sample, valid):
    if not valid:
        return -0x8000
    return -0x7FFF if sample == -0x8000 else int(sample)


def check_capture(result, label, request, answer, frames, table):
    mask = request["mask"]
    channels = [c for c in range(12) if mask >> c & 1]
    per_frame = 738 // len(channels)
    start = capture_start(request)
    tick = start
    wrong = 0
    for index, frame in enumerate(frames):
        if frame["index"] != index:
            result.fail("capture", "%s: frame %d carries index %d" % (label, index,
                                                                     frame["index"]))
            return
        if frame["first_tick"] != tick:
            result.fail("capture", "%s: frame %d starts at tick %d, expected %d" %
                        (label, index, frame["first_tick"], tick))
            return
        last = index == len(frames) - 1
        if frame["last"] != last:
            result.fail("capture", "%s: frame %d has last flag %d" % (label, index,
                                                                     frame["last"]))
            return
        if not last and frame["ticks"] != per_frame:
            result.fail("capture", "%s: frame %d carries %d ticks, expected %d" %
                        (label, index, frame["ticks"], per_frame))
            return
        for row in frame["samples"]:
            if tick not in table:
                result.fail("capture", "%s: tick %d was never logged" % (label, tick))
                return
            samples, valid = table[tick]
            for c, value in zip(channels, row):
                if value != stored(samples[c], valid[c]):
                    wrong += 1
            tick = (tick + 1) % TICK_WRAP
    count = (tick - start) % TICK_WRAP
    truncated = bool(frames) and frames[-1]["truncated"]
    if wrong:
        result.fail("capture", "%s: %d samples differ from the tick stream" % (label, wrong))
    elif not frames:
        result.fail("capture", "%s: accepted, but no capture frame was sent" % label)
    elif count != request["count"] and not truncated:
        result.fail("capture", "%s: %d ticks sent of %d, not marked truncated" %
                    (label, count, request["count"]))
    else:
        result.ok("capture", "%s: %d ticks of %d channels in %d frames equal to the tick "
                  "stream%s" % (label, count, len(channels), len(frames),
                                ", truncated" if truncated else ""))


def check_host(result, scenario, info, frames, ticks):
    if not steps(scenario):
        return
    responses = []
    captures = {}
    for frame in frames:
        if frame.get("cut") or frame["errors"] or frame["unknown"]:
            continue
        kind = frame_type(frame)
        data = body_of(frame)
        if kind != REPORT_TYPE and host.fcs(data) != frame["data"][-4:]:
            result.fail("frames", "frame %d of type %s has a bad FCS" % (frame["index"], kind))
            continue
        if kind == host.RESPONSE:
            responses.append((frame, host.parse_response(data)))
        elif kind == host.CAPTURE_DATA:
            parsed = host.parse_capture_data(data)
            parsed["end"] = frame["end"]
            captures.setdefault((parsed["session"], parsed["sequence"]), []).append(parsed)
        elif kind != REPORT_TYPE:
            result.fail("frames", "frame %d of unknown type %s" % (frame["index"], kind))

    expected = expected_responses(scenario, info)
    if len(responses) != len(expected):
        result.fail("response", "%d responses sent, %d expected" % (len(responses),
                                                                    len(expected)))
    matched = 0
    for (frame, seen), (step, sent_ps, wanted) in zip(responses, expected):
        if compare_response(result, step, seen, wanted):
            matched += 1
        if frame["start"] < sent_ps:
            result.fail("response", "response at %.1f us precedes its request" %
                        (frame["start"] / 1e6))
    if matched == len(expected) == len(responses):
        result.ok("response", "%d responses equal to the reference bridge" % matched)

    table = tick_table(ticks)
    for frame, seen in responses:
        if seen["result"] != host.CAPTURE_ACCEPTED or seen["count"] != 0:
            continue
        step = [s for s in steps(scenario) if "capture" in s
                and s["capture"]["session"] == seen["session"]
                and s["capture"]["sequence"] == seen["sequence"]][0]
        label = "capture %d/%d" % (seen["session"], seen["sequence"])
        key = (seen["session"], seen["sequence"])
        check_capture(result, label, step["capture"], seen, captures.pop(key, []), table)
    for key, extra in captures.items():
        result.fail("capture", "%d capture frames of %s, which was never accepted" %
                    (len(extra), key))

    if scenario.get("expect", {}).get("report_during_capture"):
        streaming = [f["start"] for f in frames if frame_type(f) == host.CAPTURE_DATA]
        during = [f for f in frames if frame_type(f) == REPORT_TYPE and streaming
                  and min(streaming) < f["start"] < max(streaming)]
        if during:
            result.ok("capture", "%d reports sent while a capture streamed" % len(during))
        else:
            result.fail("capture", "no report was sent while a capture streamed")
