import copy
import json
import os
import re
import zlib

ETHERTYPE = 0x88B5
BROADCAST = 0xFFFFFFFFFFFF
VERSION = 1

REPORT = 0x01
REGISTER_REQUEST = 0x10
RESPONSE = 0x11
CAPTURE_REQUEST = 0x12
CAPTURE_DATA = 0x21

EXECUTED = 0x00
STALE = 0x01
OLDER_SESSION = 0x02
CAPTURE_ACCEPTED = 0x10
CAPTURE_BEFORE_RING = 0x11

REPLAYED = 0x01
OPENED = 0x02

DONE = 0
UNKNOWN_ADDRESS = 1
READ_ONLY = 2
BUSY = 3

MIN_FRAME = 60
MAX_OPERATIONS = 16
SOFT_RESET_PULSE = 64
DEVICE_ID = 0x504C4301

# a wait at least this long lets a command transfer finish
SPI_TRANSFER_NS = 5000
MDIO_TRANSFER_NS = 40000


def _parameters():
    try:
        from . import consts
        return {"THRESH0": consts.THRESH[0], "THRESH1": consts.THRESH[1],
                "THRESH2": consts.THRESH[2], "THRESH3": consts.THRESH[3],
                "MASK_RATIO": consts.MASK_RATIO, "ALPHA": consts.ALPHA,
                "EPOCH_HOPS": consts.EPOCH_HOPS, "HOLD_HOPS": consts.HOLD_HOPS,
                "MERGE_TOL": consts.MERGE_TOL, "ZC_ADC_LATENCY": consts.ZC_ADC_LATENCY,
                "ZC_GLITCH": consts.ZC_GLITCH, "HOST_MAC": consts.HOST_MAC,
                "DEVICE_MAC": consts.DEVICE_MAC, "BLANK_ENABLE": consts.BLANK_ENABLE,
                "BLANK_K": consts.BLANK_K, "BLANK_T_MIN": consts.BLANK_T_MIN,
                "BLANK_HOLD": consts.BLANK_HOLD, "BLANK_BUDGET": consts.BLANK_BUDGET}
    except (ImportError, AttributeError):
        pass

    # without numpy the constants come from the generated parameter file
    here = os.path.dirname(os.path.abspath(__file__))
    path = os.path.join(here, "..", "..", "rtl", "generated", "plc_params.vh")
    found = {}
    with open(path) as f:
        for line in f:
            match = re.match(r"localparam\s+(?:integer|\[47:0\])\s+(\w+)\s*=\s*(?:48'h)?(\w+);", line)
            if match:
                name, value = match.groups()
                found[name] = int(value, 16) if "48'h" in line else int(value)
    renamed = {"THRESH%d" % m: found["THRESH_%d" % m] for m in range(4)}
    for name in ("MASK_RATIO", "ALPHA", "EPOCH_HOPS", "HOLD_HOPS", "MERGE_TOL",
                 "ZC_ADC_LATENCY", "ZC_GLITCH", "HOST_MAC", "DEVICE_MAC", "BLANK_ENABLE",
                 "BLANK_K", "BLANK_T_MIN", "BLANK_HOLD", "BLANK_BUDGET"):
        renamed[name] = found[name]
    return renamed


PARAMETERS = _parameters()

# configuration registers: address, name, width, reset value
CONFIG = [
    (0x0000, "THRESH0", 32, PARAMETERS["THRESH0"]),
    (0x0001, "THRESH1", 32, PARAMETERS["THRESH1"]),
    (0x0002, "THRESH2", 32, PARAMETERS["THRESH2"]),
    (0x0003, "THRESH3", 32, PARAMETERS["THRESH3"]),
    (0x0004, "MASK_RATIO", 12, PARAMETERS["MASK_RATIO"]),
    (0x0005, "ALPHA", 3, PARAMETERS["ALPHA"]),
    (0x0006, "EPOCH_HOPS", 8, PARAMETERS["EPOCH_HOPS"]),
    (0x0007, "HOLD_HOPS", 12, PARAMETERS["HOLD_HOPS"]),
    (0x0008, "MERGE_TOL", 12, PARAMETERS["MERGE_TOL"]),
    (0x0009, "ZC_ADC_LATENCY", 16, PARAMETERS["ZC_ADC_LATENCY"]),
    (0x000A, "ZC_GLITCH", 8, PARAMETERS["ZC_GLITCH"]),
    (0x000C, "HOST_MAC", 32, PARAMETERS["HOST_MAC"] & 0xFFFFFFFF),
    (0x000D, "HOST_MAC+1", 16, PARAMETERS["HOST_MAC"] >> 32),
    (0x000E, "DEVICE_MAC", 32, PARAMETERS["DEVICE_MAC"] & 0xFFFFFFFF),
    (0x000F, "DEVICE_MAC+1", 16, PARAMETERS["DEVICE_MAC"] >> 32),
    (0x0010, "BLANK_ENABLE", 12, PARAMETERS["BLANK_ENABLE"]),
    (0x0011, "BLANK_K", 2, PARAMETERS["BLANK_K"]),
    (0x0012, "BLANK_T_MIN", 12, PARAMETERS["BLANK_T_MIN"]),
    (0x0013, "BLANK_HOLD", 6, PARAMETERS["BLANK_HOLD"]),
    (0x0014, "BLANK_BUDGET", 10, PARAMETERS["BLANK_BUDGET"]),
    (0x0020, "SOFT_RESET", 7, 0),
    (0x0024, "ADC_SPI_COMMAND", 26, 0),
    (0x0026, "MDIO_COMMAND", 32, 0),
]

STATUS = {
    0x0025: "ADC_SPI_STATUS", 0x0027: "MDIO_STATUS",
    0x0030: "ADC_STATUS", 0x0031: "MAINS_STATUS", 0x0032: "CAPTURE_STATE",
    0x0033: "CHANNEL_VALID", 0x0034: "TICK_COUNT", 0x0035: "TICK_COUNT+1",
    0x0036: "RING_CONT_TICK", 0x0037: "RING_CONT_TICK+1", 0x0038: "RING_END_TICK",
    0x0039: "RING_END_TICK+1", 0x003A: "SESSION", 0x0040: "DETECTIONS_DROPPED",
    0x0041: "RING_BLOCKS_DROPPED", 0x0042: "FRAMES_SENT", 0x0043: "CAPTURE_FRAMES_SENT",
    0x0044: "RX_FCS_ERRORS", 0x0045: "RX_DISCARDED", 0x0046: "REQUESTS_REPLAYED",
    0x0047: "REQUESTS_STALE", 0x0048: "ADC0_LOSSES", 0x0049: "ADC1_LOSSES",
    0x004A: "ADC2_LOSSES", 0x004B: "BLANK_COUNT", 0x007F: "DEVICE_ID",
}

WIDE_STATUS = {0x0034: "tick_count", 0x0036: "ring_cont_tick", 0x0038: "ring_end_tick"}

# lower word addresses of the two MAC addresses
MAC_ADDRESSES = (0x000C, 0x000E)

ADDRESSES = {name: address for address, name, _, _ in CONFIG}
ADDRESSES.update({name: address for address, name in STATUS.items()})

# status inputs of the register file and their widths
STATUS_INPUTS = {
    "adc_live": 3, "all_lost": 1, "channel_valid": 12, "zc_missing": 3, "tick_count": 48,
    "ring_cont_tick": 48, "ring_end_tick": 48, "ring_blocks_dropped": 32, "capture_state": 3,
    "capture_state_sequence": 16, "capture_frames_sent": 32, "detections_dropped": 32,
}

COUNTERS = ("FRAMES_SENT", "RX_FCS_ERRORS", "RX_DISCARDED", "REQUESTS_REPLAYED",
            "REQUESTS_STALE", "ADC0_LOSSES", "ADC1_LOSSES", "ADC2_LOSSES", "BLANK_COUNT")


def address_of(name):
    if isinstance(name, int):
        return name
    if name in ADDRESSES:
        return ADDRESSES[name]
    return int(name, 0)


def mac_of(value):
    if isinstance(value, int):
        return value
    return int(value.replace(":", ""), 16)


def newer(a, b, bits):
    difference = (a - b) % (1 << bits)
    return 1 <= difference <= (1 << (bits - 1)) - 1


# frames

def be(value, size):
    return (value & ((1 << (8 * size)) - 1)).to_bytes(size, "big")


def ethernet(destination, source, payload, ethertype=ETHERTYPE, pad=True):
    frame = be(destination, 6) + be(source, 6) + be(ethertype, 2) + bytes(payload)
    if pad and len(frame) < MIN_FRAME:
        frame += bytes(MIN_FRAME - len(frame))
    return frame


def fcs(frame):
    return zlib.crc32(frame).to_bytes(4, "little")


def wire(frame):
    return bytes([0x55] * 7 + [0xD5]) + frame + fcs(frame)


def operation(code, address, data=0, status=0):
    return bytes([code, status]) + be(address, 2) + be(data, 4)


def register_request(session, sequence, operations, count=None, version=VERSION,
                     kind=REGISTER_REQUEST):
    body = b"".join(operation(code, address, data) for code, address, data in operations)
    if count is None:
        count = len(operations)
    return bytes([kind, version]) + be(session, 4) + be(sequence, 2) + bytes([count, 0]) + body


def capture_request(session, sequence, start, count, mask, version=VERSION, kind=CAPTURE_REQUEST):
    return (bytes([kind, version]) + be(session, 4) + be(sequence, 2) + be(start, 8)
            + be(count, 4) + be(mask, 2))


def parse_response(frame):
    payload = frame[14:]
    response = {
        "destination": int.from_bytes(frame[0:6], "big"),
        "source": int.from_bytes(frame[6:12], "big"),
        "ethertype": int.from_bytes(frame[12:14], "big"),
        "type": payload[0], "version": payload[1],
        "session": int.from_bytes(payload[2:6], "big"),
        "sequence": int.from_bytes(payload[6:8], "big"),
        "result": payload[8], "flags": payload[9],
        "current": int.from_bytes(payload[10:14], "big"),
        "count": payload[14],
        "operations": [],
    }
    for i in range(response["count"]):
        item = payload[16 + 8 * i:24 + 8 * i]
        response["operations"].append((item[0], item[1], int.from_bytes(item[2:4], "big"),
                                       int.from_bytes(item[4:8], "big")))
    if response["count"] == 0 and len(payload) >= 32:
        response["cont_tick"] = int.from_bytes(payload[16:24], "big")
        response["end_tick"] = int.from_bytes(payload[24:32], "big")
    return response


def parse_capture_data(frame):
    payload = frame[14:]
    ticks = int.from_bytes(payload[14:16], "big")
    mask = int.from_bytes(payload[12:14], "big")
    channels = bin(mask).count("1")
    samples = []
    for t in range(ticks):
        row = []
        for c in range(channels):
            offset = 24 + 2 * (t * channels + c)
            row.append(int.from_bytes(payload[offset:offset + 2], "big", signed=True))
        samples.append(row)
    return {
        "destination": int.from_bytes(frame[0:6], "big"),
        "source": int.from_bytes(frame[6:12], "big"),
        "type": payload[0], "version": payload[1],
        "session": int.from_bytes(payload[2:6], "big"),
        "sequence": int.from_bytes(payload[6:8], "big"),
        "index": int.from_bytes(payload[8:10], "big"),
        "last": bool(payload[10] & 1), "truncated": bool(payload[10] & 2),
        "mask": mask, "ticks": ticks,
        "first_tick": int.from_bytes(payload[16:24], "big"),
        "samples": samples,
    }


# responders at the ADC control port and the PHY management port

def adc_default(adc, address):
    return (0x5A + 7 * address + 0x40 * adc) & 0xFF


def phy_default(phy, register):
    return ((phy << 10) ^ (register << 5) ^ 0x1A2B) & 0xFFFF


class Responders:
    def __init__(self):
        self.adc = {}
        self.phy = {}

    def spi(self, command):
        adc = command >> 24 & 3
        word = command & 0xFFFFFF
        address = word >> 8 & 0x1FFF
        if word >> 23:
            return self.adc.get((adc, address), adc_default(adc, address))
        self.adc[(adc, address)] = word & 0xFF
        return None

    def mdio(self, command):
        code = command >> 30 & 3
        phy = command >> 21 & 0x1F
        register = command >> 16 & 0x1F
        if code == 2:
            return self.phy.get((phy, register), phy_default(phy, register))
        if code == 1:
            self.phy[(phy, register)] = command & 0xFFFF
        return None


# register file and bridge

class Device:
    """Register bridge and register file as seen from the host link."""

    def __init__(self):
        self.status = {name: 0 for name in STATUS_INPUTS}
        self.status["adc_live"] = 7
        self.responders = Responders()
        self.capture_answer = {"result": CAPTURE_ACCEPTED, "cont": 0, "end": 0}
        self.sdram_reset = False
        self.events = {"capture": [], "spi": [], "mdio": [], "soft_reset_tx": 0,
                       "soft_reset_rx": 0, "phy_reset": 0}
        self.reset()

    def reset(self):
        self.config = {address: value for address, _, _, value in CONFIG}
        self.widths = {address: width for address, _, width, _ in CONFIG}
        # config holds the words as written, mac the addresses in use and waiting the words
        # written since the last complete pair
        self.mac = {base: self.config[base + 1] << 32 | self.config[base]
                    for base in MAC_ADDRESSES}
        self.waiting = {base: set() for base in MAC_ADDRESSES}
        self.counters = {name: 0 for name in COUNTERS}
        self.hold = {}
        self.session = None
        self.sequence = None
        self.cache = None
        self.spi_busy = False
        self.spi_data = 0
        self.mdio_busy = False
        self.mdio_data = 0

    # host link inputs

    def set_status(self, name, value):
        if name not in STATUS_INPUTS:
            raise KeyError(name)
        value &= (1 << STATUS_INPUTS[name]) - 1
        if name == "adc_live":
            for adc in range(3):
                if self.status[name] >> adc & 1 and not value >> adc & 1:
                    self.counters["ADC%d_LOSSES" % adc] += 1
        self.status[name] = value

    def frame_sent(self, count=1):
        self.counters["FRAMES_SENT"] = (self.counters["FRAMES_SENT"] + count) & 0xFFFFFFFF

    def transfers_done(self, nanoseconds):
        if nanoseconds >= SPI_TRANSFER_NS:
            self.spi_busy = False
        if nanoseconds >= MDIO_TRANSFER_NS:
            self.mdio_busy = False

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    @property
    def host_mac(self):
        return self.mac[0x000C]

    @property
    def device_mac(self):
        return self.mac[0x000E]

    # registers

    def read(self, address):
        if address in self.config:
            return DONE, self.config[address]
        if address not in STATUS:
            return UNKNOWN_ADDRESS, 0
        name = STATUS[address]
        status = self.status
        if address in WIDE_STATUS:
            value = status[WIDE_STATUS[address]]
            self.hold[address + 1] = value >> 32
            return DONE, value & 0xFFFFFFFF
        if address - 1 in WIDE_STATUS:
            return DONE, self.hold.get(address, 0)
        if name in self.counters:
            return DONE, self.counters[name]
        values = {
            "ADC_SPI_STATUS": (self.spi_busy << 31) | self.spi_data,
            "MDIO_STATUS": (self.mdio_busy << 31) | self.mdio_data,
            "ADC_STATUS": (status["all_lost"] << 8) | ((~status["adc_live"] & 7) << 4)
            | status["adc_live"],
            "MAINS_STATUS": status["zc_missing"],
            "CAPTURE_STATE": (status["capture_state_sequence"] << 16) | status["capture_state"],
            "CHANNEL_VALID": status["channel_valid"],
            "SESSION": self.session if self.session is not None else 0,
            "DETECTIONS_DROPPED": status["detections_dropped"],
            "RING_BLOCKS_DROPPED": status["ring_blocks_dropped"],
            "CAPTURE_FRAMES_SENT": status["capture_frames_sent"],
            "DEVICE_ID": DEVICE_ID,
        }
        return DONE, values[name]

    def peek(self, address):
        saved = dict(self.hold)
        result = self.read(address)
        self.hold = saved
        return result[1]

    def write(self, address, data):
        if address not in self.config:
            if address in STATUS:
                return READ_ONLY, self.peek(address)
            return UNKNOWN_ADDRESS, 0
        value = data & ((1 << self.widths[address]) - 1)
        if address == 0x0024:
            if self.spi_busy:
                return BUSY, self.config[address]
            self.spi_busy = True
            self.events["spi"].append(value)
            answer = self.responders.spi(value)
            if answer is not None:
                self.spi_data = answer
        if address == 0x0026:
            if self.mdio_busy:
                return BUSY, self.config[address]
            self.mdio_busy = True
            self.events["mdio"].append(value)
            answer = self.responders.mdio(value)
            if answer is not None:
                self.mdio_data = answer
        self.config[address] = value
        base = address & ~1
        if base in MAC_ADDRESSES:
            word = address & 1
            if 1 - word in self.waiting[base]:
                self.mac[base] = self.config[base + 1] << 32 | self.config[base]
                self.waiting[base] = set()
            else:
                self.waiting[base].add(word)
        if address == 0x0020:
            self.events["soft_reset_tx"] += value >> 4 & 1
            self.events["soft_reset_rx"] += value >> 5 & 1
            self.events["phy_reset"] += value >> 6 & 1
        return DONE, value

    def settle(self):
        # the self-clearing reset bits have cleared by the next request
        self.config[0x0020] &= 0x0F

    # frames

    def receive(self, frame, fault="none", fault_at=-1, dropped=False):
        """Handle one frame at the receive pins, return the response frame or None.

        A dropped frame reached the end of the MAC but not the bridge, because the receive
        FIFO had no room for it or was being flushed when it arrived. It is counted by its
        FCS like any other lost frame.
        """
        if fault in ("bad_fcs", "rx_er", "link_drop"):
            cut = fault_at if fault_at >= 0 else len(frame) // 2
            if fault == "link_drop" and cut < 64:
                raise ValueError("a link drop within the first 64 bytes is not a defined case")
            self.count("RX_FCS_ERRORS")
            return None
        if fault in ("runt", "oversize", "other_ethertype", "other_destination"):
            self.count("RX_DISCARDED")
            return None
        if fault != "none":
            raise ValueError("unknown fault " + fault)
        if dropped:
            self.count("RX_DISCARDED")
            return None
        if len(frame) + 4 > 1518 or len(frame) + 4 < 64:
            self.count("RX_DISCARDED")
            return None
        return self.bridge(frame)

    def bridge(self, frame):
        destination = int.from_bytes(frame[0:6], "big")
        source = int.from_bytes(frame[6:12], "big")
        ethertype = int.from_bytes(frame[12:14], "big")
        payload = frame[14:]
        kind = payload[0] if payload else None
        usable = (destination in (self.device_mac, BROADCAST) and ethertype == ETHERTYPE
                  and len(payload) >= 10 and payload[1] == VERSION
                  and kind in (REGISTER_REQUEST, CAPTURE_REQUEST))
        if usable and kind == REGISTER_REQUEST:
            count = payload[8]
            usable = 1 <= count <= MAX_OPERATIONS and len(payload) >= 10 + 8 * count
        if usable and kind == CAPTURE_REQUEST:
            usable = len(payload) >= 22
        if not usable:
            self.count("RX_DISCARDED")
            return None

        self.settle()
        device_mac = self.device_mac
        session = int.from_bytes(payload[2:6], "big")
        sequence = int.from_bytes(payload[6:8], "big")
        outcome = self.classify(session, sequence)

        if outcome == "open":
            self.session = session
            self.cache = None
            self.sequence = sequence
            body = self.execute(kind, payload, source, device_mac)
            self.cache = self.respond(session, sequence, body, OPENED)
            answer = self.cache
        elif outcome == "replay":
            self.count("REQUESTS_REPLAYED")
            answer = self.replayed()
        elif outcome == "execute":
            self.sequence = sequence
            body = self.execute(kind, payload, source, device_mac)
            self.cache = self.respond(session, sequence, body, 0)
            answer = self.cache
        else:
            self.count("REQUESTS_STALE")
            result = STALE if outcome == "stale" else OLDER_SESSION
            answer = self.respond(session, sequence, (result, 0, b""), 0)

        return ethernet(source, device_mac, answer)

    def classify(self, session, sequence):
        """Rules of Sessions and sequence numbers, one outcome per request."""
        if self.session is None or self.newer(session, self.session, 32):
            return "open"
        if session != self.session:
            return "older"
        if sequence == self.sequence:
            return "replay"
        if self.newer(sequence, self.sequence, 16):
            return "execute"
        return "stale"

    newer = staticmethod(newer)

    def replayed(self):
        return self.cache[:9] + bytes([self.cache[9] | REPLAYED]) + self.cache[10:]

    def respond(self, session, sequence, body, flags):
        result, count, tail = body
        return (bytes([RESPONSE, VERSION]) + be(session, 4) + be(sequence, 2)
                + bytes([result, flags]) + be(self.session, 4) + bytes([count, 0]) + tail)

    def execute(self, kind, payload, source, device_mac):
        if kind == CAPTURE_REQUEST:
            command = {
                "start": int.from_bytes(payload[8:16], "big") & ((1 << 48) - 1),
                "count": int.from_bytes(payload[16:20], "big"),
                "mask": int.from_bytes(payload[20:22], "big") & 0xFFF,
                "session": int.from_bytes(payload[2:6], "big"),
                "sequence": int.from_bytes(payload[6:8], "big"),
                "destination": source, "source": device_mac,
            }
            self.events["capture"].append(command)
            answer = self.capture_answer
            in_reset = self.sdram_reset or self.config[0x0020] >> 3 & 1
            result = CAPTURE_BEFORE_RING if in_reset else answer["result"]
            return result, 0, be(answer["cont"], 8) + be(answer["end"], 8)

        count = payload[8]
        out = b""
        for i in range(count):
            item = payload[10 + 8 * i:18 + 8 * i]
            code = item[0]
            address = int.from_bytes(item[2:4], "big")
            data = int.from_bytes(item[4:8], "big")
            if code == 1:
                status, value = self.write(address, data)
            else:
                status, value = self.read(address)
            out += operation(code, address, value, status)
        return EXECUTED, count, out


# scenarios: a case file lists steps, and prepare() turns them into the bench's
# stimulus and the expected frames and events

DEFAULT_HOST = 0x02000000AA01
WAIT_NS = 300000
DISCARD_NS = 3000
PREAMBLE_BYTES = 8
FCS_BYTES = 4
# the bench's report frames carry 202 bytes ahead of the FCS
REPORT_BYTES = 202


def _operations(items):
    operations = []
    for item in items:
        code = {"r": 0, "w": 1}.get(item[0], item[0])
        data = item[2] if len(item) > 2 else 0
        operations.append((code, address_of(item[1]), data))
    return operations


def _destination(value, device):
    if value in (None, "device"):
        return device.device_mac
    if value == "broadcast":
        return BROADCAST
    return mac_of(value)


def build_frame(step, device):
    request = step.get("request") or step.get("capture")
    source = mac_of(request.get("source", DEFAULT_HOST))
    destination = _destination(request.get("destination"), device)
    version = request.get("version", VERSION)
    if "request" in step:
        payload = register_request(request["session"], request["sequence"],
                                   _operations(request.get("ops", [])),
                                   count=request.get("count"), version=version,
                                   kind=request.get("type", REGISTER_REQUEST))
    else:
        payload = capture_request(request["session"], request["sequence"], request["start"],
                                  request["count"], request["mask"], version=version,
                                  kind=request.get("type", CAPTURE_REQUEST))
    if "truncate" in request:
        payload = payload[:request["truncate"]]
    if "padding" in request:
        payload = payload + bytes.fromhex(request["padding"])
    return ethernet(destination, source, payload, ethertype=request.get("ethertype", ETHERTYPE))


class Scenario:
    def __init__(self, case, out="."):
        self.case = case
        self.out = out
        self.files = 0
        self.device = Device()
        self.lines = []
        self.masks = []
        self.frames = 0
        self.expected = []
        self.config_dumps = []
        self.sent = 0
        self.cut = 0
        self.lost_reports = []
        self.tx_resets = []
        self.probes = []

    def emit(self, *words):
        self.lines.append(" ".join(str(word) for word in words))

    def run(self):
        self.emit("reset all 200")
        for step in self.case["steps"]:
            self.step(step)
        self.emit("wait_idle")
        self.emit("wait_frames", self.frames, WAIT_NS)
        self.emit("wait", self.case.get("tail_ns", 5000))
        self.emit("dump_config")
        self.config_dumps.append(self.config_snapshot())
        self.emit("end")
        return self.stimulus(), self.expectation()

    def stimulus(self):
        return "\n".join(self.lines) + "\n"

    def expectation(self):
        events = self.device.events
        return {
            "name": self.case.get("name", ""),
            "frames": self.frames,
            "responses": [frame.hex() for frame in self.expected],
            "masks": self.masks,
            "capture": events["capture"],
            "spi": events["spi"],
            "mdio": events["mdio"],
            "soft_reset_tx": events["soft_reset_tx"],
            "soft_reset_rx": events["soft_reset_rx"],
            "phy_reset": events["phy_reset"],
            "config": self.config_dumps,
            "checks": self.checks(),
            "tx_resets": self.tx_resets,
            "probes": self.probes,
        }

    def checks(self):
        checks = dict(self.case.get("checks", {}))
        if self.cut:
            checks["cut_frames"] = checks.get("cut_frames", 0) + self.cut
        if self.lost_reports:
            checks["lost_reports"] = checks.get("lost_reports", []) + self.lost_reports
        return checks

    # A clk_tx reset first sampled `position` edges before the edge at which TX_EN of the
    # frame would fall cuts it when the position is 1 or more (Interface, Frame counters).
    def reset_tx_at(self, wire_bytes, position, ns):
        self.emit("reset_tx_at", wire_bytes, position, ns)
        self.emit("wait_reset_end", "tx", WAIT_NS)
        self.tx_resets.append({"bytes": wire_bytes, "position": position})
        self.frames += 1
        cut = position >= 1
        if cut:
            self.cut += 1
        return cut

    def config_snapshot(self):
        config = self.device.config
        return {
            "thresh": [config[m] for m in range(4)], "mask_ratio": config[4], "alpha": config[5],
            "epoch_hops": config[6], "hold_hops": config[7], "merge_tol": config[8],
            "zc_adc_latency": config[9], "zc_glitch": config[10],
            "host_mac": self.device.host_mac,
            "device_mac": self.device.device_mac,
            "soft_reset": config[0x20] & 0x0F,
        }

    def step(self, step):
        device = self.device
        if "request" in step or "capture" in step:
            self.send(step)
        elif "status" in step:
            for name, value in step["status"].items():
                device.set_status(name, value)
                self.emit("status", name, "%x" % device.status[name])
        elif "status_then_reset" in step:
            # one input, then a board reset `edges` clk_dsp edges later
            inputs = step["status_then_reset"]
            if len(inputs) != 1:
                raise ValueError("status_then_reset takes one input, not %r" % inputs)
            (name, value), = inputs.items()
            device.set_status(name, value)
            self.emit("status_then_reset", name, "%x" % device.status[name], step.get("edges", 0),
                      step.get("ns", 500))
            device.reset()
        elif "capture_answer" in step:
            answer = step["capture_answer"]
            device.capture_answer = {"result": answer.get("result", CAPTURE_ACCEPTED),
                                     "cont": answer.get("cont", 0), "end": answer.get("end", 0)}
            self.emit("capture_answer", "%x" % device.capture_answer["result"],
                      answer.get("delay", 20), "%x" % device.capture_answer["cont"],
                      "%x" % device.capture_answer["end"])
        elif "sdram_reset" in step:
            device.sdram_reset = bool(step["sdram_reset"])
            self.emit("sdram_reset", int(device.sdram_reset))
        elif "reset" in step:
            domain = step["reset"]
            self.emit("reset", domain, step.get("ns", 500))
            if domain in ("all", "dsp"):
                device.reset()
        elif "wait" in step:
            self.emit("wait", step["wait"])
            device.transfers_done(step["wait"])
            device.settle()
        elif "wait_reset_end" in step:
            self.emit("wait_reset_end", step["wait_reset_end"], WAIT_NS)
        elif "wait_rx_bytes" in step:
            self.emit("wait_rx_bytes", step["wait_rx_bytes"], WAIT_NS)
        elif "wait_tx_bytes" in step:
            self.emit("wait_tx_bytes", step["wait_tx_bytes"], WAIT_NS)
        elif "report" in step and "tx_reset_at" in step:
            self.emit("report", step["report"])
            if self.reset_tx_at(PREAMBLE_BYTES + REPORT_BYTES + FCS_BYTES, step["tx_reset_at"],
                                step.get("ns", 300)):
                self.lost_reports.append(step["report"])
            else:
                device.frame_sent()
            self.emit("wait_idle")
            self.emit("wait_frames", self.frames, WAIT_NS)
        elif "report" in step:
            self.emit("report", step["report"])
            self.frames += 1
            if step.get("sent", True):
                device.frame_sent()
        elif "capture_frame" in step and "tx_reset_at" in step:
            # capture frames never count in FRAMES_SENT, whole or cut
            self.emit("capture_frame", step["capture_frame"])
            self.reset_tx_at(PREAMBLE_BYTES + max(step["capture_frame"], MIN_FRAME) + FCS_BYTES,
                             step["tx_reset_at"], step.get("ns", 300))
            self.emit("wait_idle")
            self.emit("wait_frames", self.frames, WAIT_NS)
        elif "capture_frame" in step:
            self.emit("capture_frame", step["capture_frame"])
            self.frames += 1
        elif "sync" in step:
            self.frames += step["sync"].get("extra", 0)
            self.emit("wait_idle")
            self.emit("wait_frames", self.frames, WAIT_NS)
        elif "settle" in step:
            self.emit("frames_settle", self.frames, step["settle"])
        elif "mark" in step:
            self.emit("mark", step["mark"])
        elif "ppm" in step:
            self.emit("ppm", step["ppm"])
        elif "dump_config" in step:
            self.emit("dump_config")
            self.config_dumps.append(self.config_snapshot())
        else:
            raise ValueError("unknown step %r" % step)

    def send(self, step):
        device = self.device
        request = step.get("request") or step.get("capture")
        frame = build_frame(step, device)
        fault = request.get("fault", "none")
        fault_at = request.get("fault_at", -1)
        line = "%s %d %d %d %s" % (fault, fault_at, request.get("gap", 12), len(frame),
                                   " ".join("%02x" % value for value in frame))
        if request.get("file"):
            path = os.path.join(self.out, "frames_%d.txt" % self.files)
            self.files += 1
            with open(path, "w") as f:
                f.write(line + "\n")
            self.emit("load", path)
        else:
            self.emit("frame", line)
        index = self.sent
        self.sent += 1
        if request.get("probe"):
            # The outcome of a frame sent across a reset is judged by the checker against the
            # rules of Frame counters. The device model is left as if it was lost, and the
            # response it would give is kept for the comparison.
            shadow = copy.deepcopy(device)
            answer = shadow.receive(frame, fault, fault_at)
            self.probes.append({"frame": index, "session": request["session"],
                                "sequence": request["sequence"], "after": len(self.expected),
                                "response": wire(answer).hex() if answer is not None else None})
            response = None
        elif request.get("lost"):
            response = None
        else:
            before = device.device_mac
            response = device.receive(frame, fault, fault_at, request.get("dropped", False))
            if response is not None and device.device_mac != before:
                self.masks = self.masks + [len(self.expected)]
        if response is not None and "tx_reset_at" in request:
            if not self.reset_tx_at(PREAMBLE_BYTES + len(response) + FCS_BYTES,
                                    request["tx_reset_at"], request.get("ns", 300)):
                self.expected.append(wire(response))
                device.frame_sent()
        elif response is not None:
            # a response cut on the wire by a reset shows as a frame with TX_ER
            if not request.get("response_cut"):
                self.expected.append(wire(response))
                device.frame_sent()
            self.frames += 1
        if request.get("wait", True):
            self.emit("wait_idle")
            if response is not None:
                self.emit("wait_frames", self.frames, WAIT_NS)
            else:
                self.emit("wait", DISCARD_NS)
            device.settle()


def prepare(case, out):
    os.makedirs(out, exist_ok=True)
    stimulus, expected = Scenario(case, out).run()
    with open(os.path.join(out, "stimulus.txt"), "w") as f:
        f.write(stimulus)
    with open(os.path.join(out, "expected.json"), "w") as f:
        json.dump(expected, f, indent=1)
    return expected


def main():
    import argparse

    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.case) as f:
        case = json.load(f)
    case.setdefault("name", os.path.splitext(os.path.basename(args.case))[0])
    prepare(case, args.out)


if __name__ == "__main__":
    main()
