import os

from plcmodel import host

# instants and ticks differ by this much after the bench's reset release, so a
# capture given by instant can be placed before the run
TICK_PER_INSTANT_OFFSET = 17

REPORT_TYPE = 0x01
TICK_WRAP = 1 << 48

# when a request frame is sent: at its time, in the receive MAC's first cycle after the
# next receive reset, or as the next board reset pulse starts
TRIGGERS = {None: 0, "rx_reset": 1, "board_reset": 2}

# from a byte on the pins to the MAC's edge that takes it: the 2 ns the PHY sets data
# ahead of RXC, the IDDR edge and the IDDR output edge
MAC_FIRST_BYTE_PS = (17500.0, 18500.0)
MAC_TAKES_PS = 18000.0
# the start delimiter is the eighth byte on the wire
DELIMITER_PS = 7 * 8000.0

# status registers whose values come from the running design, checked only
# against the expectations a step gives
DYNAMIC = {address for address in host.STATUS if address != 0x007F}

# frame counters and the frame types that each one counts
FRAME_COUNTERS = {host.ADDRESSES["FRAMES_SENT"]: (REPORT_TYPE, host.RESPONSE),
                  host.ADDRESSES["CAPTURE_FRAMES_SENT"]: (host.CAPTURE_DATA,)}
# a frame is counted at most this long after TX_EN falls at its end
COUNT_DELAY_PS = 60000.0
# a frame that ends during a clk_dsp reset or this long after it may or may not be counted
RESET_COUNT_PS = 100000.0


def steps(scenario):
    return scenario.get("bench", {}).get("host", [])


def step_index(scenario, step):
    return next(n for n, item in enumerate(steps(scenario)) if item is step)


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


def trigger(step):
    after = step.get("after")
    if after not in TRIGGERS:
        raise SystemExit("host step at %s us: unknown trigger %s" % (step["at_us"], after))
    return TRIGGERS[after]


def prepare(scenario, out):
    with open(os.path.join(out, "host.txt"), "w") as f:
        for step, (time_ps, fault, fault_at, gap, frame) in zip(steps(scenario),
                                                                request_frames(scenario)):
            f.write("%.0f %s %d %d %d %d %s\n" % (time_ps, fault, fault_at, gap, trigger(step),
                                                  len(frame),
                                                  " ".join("%02x" % b for b in frame)))


def body_of(frame):
    body = frame["data"][8:]
    return body[:-4]


def level_spans(info, key):
    # spans in which a logged reset level was high, after the power-up release
    spans = []
    begin = None
    released = False
    for level, when in sorted(info.get(key, []), key=lambda x: x[1]):
        if level and released and begin is None:
            begin = when
        elif not level:
            if begin is not None:
                spans.append((begin, when))
                begin = None
            released = True
    if begin is not None:
        spans.append((begin, info["end"]))
    return spans


def board_resets(info):
    # clk_dsp resets by the time the bridge sees them, else by the pin
    if info.get("rst_dsp"):
        return [begin for begin, _ in level_spans(info, "rst_dsp")]
    return [when for _, when in info.get("board_reset", [])]


def wire_spans(info):
    starts = dict(info.get("host_start", []))
    ends = dict(info.get("host_end", []))
    return {index: (starts[index], ends.get(index, info["end"])) for index in starts}


def receive_cut(info, wire):
    # A receive reset loses a frame when the MAC, in reset from the reset's start to its
    # first active edge after it, misses the start delimiter or a later byte. Preamble
    # bytes before the MAC's first edge do no harm.
    start, end = wire
    for begin, release in level_spans(info, "rst_rx"):
        active = [when for _, when in info.get("mac_rx_active", []) if when >= release]
        first = active[0] if active else release
        if start + DELIMITER_PS + MAC_TAKES_PS < first and end + MAC_TAKES_PS > begin:
            return True
    return False


def sent_times(scenario, info):
    # the time each request frame was handed to the PHY, which a trigger can delay
    pushed = dict(info.get("host_frame", []))
    return [pushed.get(index, time_ps) for index, (time_ps, _, _, _, _) in
            enumerate(request_frames(scenario))]


def in_spans(spans, when):
    return any(begin <= when <= end for begin, end in spans)


def expected_responses(scenario, info):
    # The reference bridge sees every request in time order, and a clk_dsp reset between
    # two requests restarts it. A frame cut by a receive reset never reaches the bridge.
    # The last request before a clk_dsp reset may lose its response in that reset, which
    # check_host decides from the frames. The PHY drops every frame that would start while
    # it is held in reset, and one that it cuts reaches the MAC as a frame with a bad FCS
    # once its delimiter is through, unless the MAC is in reset too.
    device = host.Device()
    resets = sorted(board_resets(info))
    wires = wire_spans(info)
    dropped = {index for index, _ in info.get("host_dropped", [])}
    cut = dict(info.get("host_cut", []))
    receive = level_spans(info, "rst_rx")
    expected = []
    for index, (step, sent, (_, fault, fault_at, _, frame)) in enumerate(
            zip(steps(scenario), sent_times(scenario, info), request_frames(scenario))):
        while resets and resets[0] < sent:
            device.reset()
            if expected and expected[-1][3] is None:
                expected[-1] = expected[-1][:3] + (resets[0],)
            resets.pop(0)
        request = step.get("request") or step.get("capture")
        if request.get("lost"):
            continue
        if index in dropped:
            expected.append((step, sent, None, "phy"))
            continue
        if index in wires and receive_cut(info, wires[index]):
            expected.append((step, sent, None, "cut"))
            continue
        if index in cut:
            if cut[index] - wires[index][0] > DELIMITER_PS and not in_spans(receive, cut[index]):
                device.count("RX_FCS_ERRORS")
            expected.append((step, sent, None, "phy"))
            continue
        if "capture" in step:
            device.capture_answer = {"result": step["capture"].get("result",
                                                                   host.CAPTURE_ACCEPTED),
                                     "cont": 0, "end": 0}
        response = device.receive(frame, fault, fault_at)
        if response is not None:
            # A response carries the DEVICE_MAC that its own request left, while the model of
            # the bridge answers from the address it was received on.
            wanted = host.parse_response(response)
            wanted["source"] = device.device_mac
            expected.append((step, sent, wanted, None))
    if resets and expected and expected[-1][3] is None:
        expected[-1] = expected[-1][:3] + (resets[0],)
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


def check_capture(result, label, request, answer, frames, table, abort=None):
    # abort is the start of the first reset after the capture was accepted that ends it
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
        if abort is not None and frame["start"] > abort:
            result.fail("capture", "%s: frame %d sent at %.1f us, after the reset at %.1f us "
                        "that ends the capture" % (label, index, frame["start"] / 1e6,
                                                   abort / 1e6))
            return
        last = index == len(frames) - 1
        if frame["last"] and not last or not frame["last"] and last and abort is None:
            result.fail("capture", "%s: frame %d has last flag %d" % (label, index,
                                                                     frame["last"]))
            return
        if not frame["last"] and frame["ticks"] != per_frame:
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
    ended = bool(frames) and frames[-1]["last"]
    if wrong:
        result.fail("capture", "%s: %d samples differ from the tick stream" % (label, wrong))
    elif not frames and abort is None:
        result.fail("capture", "%s: accepted, but no capture frame was sent" % label)
    elif not ended and abort is not None:
        result.ok("capture", "%s: %d ticks of %d channels in %d frames equal to the tick "
                  "stream, then ended by the reset at %.1f us" %
                  (label, count, len(channels), len(frames), abort / 1e6))
    elif count != request["count"] and not truncated:
        result.fail("capture", "%s: %d ticks sent of %d, not marked truncated" %
                    (label, count, request["count"]))
    else:
        result.ok("capture", "%s: %d ticks of %d channels in %d frames equal to the tick "
                  "stream%s" % (label, count, len(channels), len(frames),
                                ", truncated" if truncated else ""))


def writes_soft_reset(step, bit):
    for op in step.get("request", {}).get("ops", []):
        if op[0] == "w" and op[1] == "SOFT_RESET" and int(op[2]) >> bit & 1:
            return True
    return False


def check_placed_requests(result, scenario, info):
    # a request sent on the receive reset must reach the MAC in its first cycle
    wires = wire_spans(info)
    for index, step in enumerate(steps(scenario)):
        if step.get("after") != "rx_reset":
            continue
        label = "request at %.1f us" % float(step["at_us"])
        if index not in wires:
            result.fail("first-cycle", "%s: the frame never left the PHY" % label)
            continue
        first_byte = wires[index][0]
        edges = [(when, value) for value, when in info.get("mac_rx_active", [])
                 if first_byte < when < first_byte + 100000.0]
        if not edges:
            result.fail("first-cycle", "%s: no receive reset ended just before its first "
                        "byte at %.3f us" % (label, first_byte / 1e6))
            continue
        when, value = edges[0]
        delay = when - first_byte
        if not MAC_FIRST_BYTE_PS[0] <= delay <= MAC_FIRST_BYTE_PS[1] or value != 0x155:
            result.fail("first-cycle", "%s: the MAC's first edge after the receive reset is "
                        "%.1f ns after the first byte and took 0x%03x" % (label, delay / 1e3,
                                                                         value))
        else:
            result.ok("first-cycle", "%s: first byte taken by the MAC in its first cycle after "
                      "the receive reset, %.3f us" % (label, when / 1e6))


def check_transmit_resets(result, scenario, info, frames, pairs, response_ready):
    # the response to a request that resets clk_tx waits for the reset and is taken in the
    # first cycle the response fifo is ready again
    transmit = level_spans(info, "rst_tx")
    for step, sent, frame in pairs:
        if not writes_soft_reset(step, 4):
            continue
        label = "request at %.1f us" % float(step["at_us"])
        spans = [span for span in transmit if span[0] > sent]
        if not spans:
            result.fail("tx-reset", "%s: no transmit reset followed it" % label)
            continue
        begin, end = spans[0]
        inside = [f for f in frames if begin < f["start"] < end]
        ready = [valid for when, valid in response_ready if when > end]
        if inside:
            result.fail("tx-reset", "%s: frame %d started at %.3f us inside the transmit "
                        "reset" % (label, inside[0]["index"], inside[0]["start"] / 1e6))
        elif frame["start"] < end:
            result.fail("tx-reset", "%s: its response left at %.3f us, before the transmit "
                        "reset ended at %.3f us" % (label, frame["start"] / 1e6, end / 1e6))
        elif not ready or not ready[0]:
            result.fail("tx-reset", "%s: its response was not waiting in the first cycle the "
                        "response fifo was ready after the reset at %.3f us" % (label, end / 1e6))
        else:
            result.ok("tx-reset", "%s: response taken in the first ready cycle and sent at "
                      "%.3f us, after the transmit reset" % (label, frame["start"] / 1e6))


def count_bounds(frames, kinds, low, high, resets):
    # Frames that a counter read must and may include. The read executes after the
    # request's last byte (low) and before its response starts (high), and the count
    # restarts with the last clk_dsp reset before it.
    begin, end = max([span for span in resets if span[0] < low], default=(None, None))
    least = most = 0
    for frame in frames:
        if frame_type(frame) not in kinds or frame["errors"]:
            continue
        if begin is not None and frame["end"] < begin:
            continue
        if frame["end"] < high:
            most += 1
        late = end is not None and frame["end"] <= end + RESET_COUNT_PS
        if frame["end"] < low - COUNT_DELAY_PS and not late and not frame["unknown"]:
            least += 1
    return least, most


def check_frame_counters(result, info, frames, reads):
    # reads are (step index, step, response frame, parsed response) in the order answered
    wires = wire_spans(info)
    resets = level_spans(info, "rst_dsp")
    executed = {}
    for index, step, frame, seen in reads:
        label = "request at %.1f us" % float(step["at_us"])
        key = (seen["session"], seen["sequence"])
        if index not in wires:
            result.fail("frame-count", "%s: its last byte on the wire was not logged" % label)
            continue
        window = (wires[index][1], frame["start"])
        if seen["flags"] & host.REPLAYED:
            # a replay returns the values read when the request was first executed
            window = executed.get(key)
        else:
            executed[key] = window
        for code, status, address, value in seen["operations"]:
            if code != 0 or status != host.DONE or address not in FRAME_COUNTERS:
                continue
            name = host.STATUS[address]
            if window is None:
                result.fail("frame-count", "%s: %s replayed, but its first execution was not "
                            "seen" % (label, name))
                continue
            least, most = count_bounds(frames, FRAME_COUNTERS[address], window[0], window[1],
                                       resets)
            text = "%s: %s reads %d, %d to %d frames at the pins" % (label, name, value, least,
                                                                     most)
            if least <= value <= most:
                result.ok("frame-count", text)
            else:
                result.fail("frame-count", text)


CONFIG_NAMES = {address: name for address, name, _, _ in host.CONFIG}


def check_host(result, scenario, info, frames, segments, response_ready):
    # segments are (begin, end, ticks) between clk_dsp resets
    if not steps(scenario):
        return
    check_placed_requests(result, scenario, info)

    def segment_of(when):
        return max(n for n, (begin, _, _) in enumerate(segments) if begin <= when or n == 0)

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
            parsed["start"] = frame["start"]
            parsed["end"] = frame["end"]
            key = (segment_of(frame["start"]), parsed["session"], parsed["sequence"])
            captures.setdefault(key, []).append(parsed)
        elif kind != REPORT_TYPE:
            result.fail("frames", "frame %d of unknown type %s" % (frame["index"], kind))

    # responses in order, one that a clk_dsp reset caught in flight may be missing
    pairs = []
    reads = []
    matched = 0
    position = 0
    for step, sent, wanted, flag in expected_responses(scenario, info):
        label = "request at %.1f us" % (sent / 1e6)
        # A request whose reads the scenario checks must be answered, or nothing is checked,
        # unless the step says that the PHY drops it in its reset.
        dropped = step.get("dropped_in_phy_reset", False)
        unanswered = result.fail if step.get("expect") and not dropped else result.note
        if wanted is None and flag == "phy":
            unanswered("response", "%s was dropped or cut by the PHY in reset" % label)
            continue
        if dropped:
            result.fail("response", "%s reached the device, the step has it dropped by the PHY "
                        "in reset" % label)
        if wanted is None:
            unanswered("response", "%s was on the wire in a receive reset and is lost" % label)
            continue
        frame, seen = responses[position] if position < len(responses) else (None, None)
        answered = seen is not None and (seen["session"], seen["sequence"]) == \
            (wanted["session"], wanted["sequence"])
        if flag is not None and not (answered and frame["end"] < flag):
            unanswered("response", "%s was in flight at the clk_dsp reset at %.1f us and is "
                       "not answered" % (label, flag / 1e6))
            continue
        if frame is None:
            result.fail("response", "%s: no response" % label)
            continue
        position += 1
        pairs.append((step, sent, frame))
        reads.append((step_index(scenario, step), step, frame, seen))
        if compare_response(result, step, seen, wanted):
            matched += 1
        if frame["start"] < sent:
            result.fail("response", "response at %.1f us precedes its request" %
                        (frame["start"] / 1e6))
    for frame, seen in responses[position:]:
        result.fail("response", "unexpected response at %.1f us (session %d, sequence %d)" %
                    (frame["start"] / 1e6, seen["session"], seen["sequence"]))
    if matched == len(pairs) == len(responses) and not result.failures_in("response"):
        result.ok("response", "%d responses equal to the reference bridge" % matched)
    check_transmit_resets(result, scenario, info, frames, pairs, response_ready)
    check_frame_counters(result, info, frames, reads)

    # captures against the tick stream of their own segment, ended early only by a reset
    # of clk_dsp, clk_tx or clk_sdram
    aborts = sorted(begin for key in ("rst_dsp", "rst_tx", "rst_sdram")
                    for begin, _ in level_spans(info, key))
    tables = {}
    for frame, seen in responses:
        if seen["result"] != host.CAPTURE_ACCEPTED or seen["count"] != 0:
            continue
        step = [s for s in steps(scenario) if "capture" in s
                and s["capture"]["session"] == seen["session"]
                and s["capture"]["sequence"] == seen["sequence"]][0]
        label = "capture %d/%d" % (seen["session"], seen["sequence"])
        segment = segment_of(frame["start"])
        if segment not in tables:
            tables[segment] = tick_table(segments[segment][2])
        abort = [when for when in aborts if when > frame["end"]]
        key = (segment, seen["session"], seen["sequence"])
        check_capture(result, label, step["capture"], seen, captures.pop(key, []),
                      tables[segment], abort[0] if abort else None)
    for key, extra in captures.items():
        result.fail("capture", "%d capture frames of %s, which was never accepted" %
                    (len(extra), key[1:]))

    if scenario.get("expect", {}).get("report_during_capture"):
        streaming = [f["start"] for f in frames if frame_type(f) == host.CAPTURE_DATA]
        during = [f for f in frames if frame_type(f) == REPORT_TYPE and streaming
                  and min(streaming) < f["start"] < max(streaming)]
        if during:
            result.ok("capture", "%d reports sent while a capture streamed" % len(during))
        else:
            result.fail("capture", "no report was sent while a capture streamed")
