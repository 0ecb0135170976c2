import pytest

from plcmodel import host
from plcmodel.host import Device

HOST = 0x02000000AA01
MARK = 0x0000  # THRESH0 takes the values written by the requests


def send(device, session, sequence, operations):
    payload = host.register_request(session, sequence, operations)
    frame = host.ethernet(device.device_mac, HOST, payload)
    answer = device.receive(frame)
    assert answer is not None
    return host.parse_response(answer)


def write(device, session, sequence, value):
    return send(device, session, sequence, [(1, MARK, value)])


def mark(device):
    return device.config[MARK]


# rules of the sessions and sequence numbers

def check_first_request_opens(make):
    device = make()
    answer = write(device, 7, 300, 11)
    assert answer["result"] == host.EXECUTED
    assert answer["flags"] == host.OPENED
    assert answer["current"] == 7
    assert mark(device) == 11


def check_newer_session_executes_reused_sequence(make):
    device = make()
    write(device, 1, 0, 11)
    write(device, 1, 1, 12)
    answer = write(device, 2, 0, 21)
    assert answer["result"] == host.EXECUTED
    assert answer["flags"] == host.OPENED
    assert answer["current"] == 2
    assert mark(device) == 21


def check_repeat_is_replayed(make):
    device = make()
    write(device, 1, 5, 11)
    first = send(device, 1, 6, [(1, 0x0020, 0x10)])
    again = send(device, 1, 6, [(1, 0x0020, 0x10)])
    assert again["result"] == host.EXECUTED
    assert again["flags"] == first["flags"] | host.REPLAYED
    assert again["operations"] == first["operations"]
    assert device.counters["REQUESTS_REPLAYED"] == 1
    assert device.events["soft_reset_tx"] == 1


def check_newer_sequence_executes(make):
    device = make()
    write(device, 1, 5, 11)
    answer = write(device, 1, 9, 12)
    assert answer["result"] == host.EXECUTED
    assert answer["flags"] == 0
    assert mark(device) == 12


def check_older_sequence_is_stale(make):
    device = make()
    write(device, 1, 4, 11)
    write(device, 1, 5, 12)
    answer = write(device, 1, 4, 11)
    assert answer["result"] == host.STALE
    assert answer["count"] == 0
    assert device.counters["REQUESTS_STALE"] == 1
    assert mark(device) == 12


def check_older_session_is_refused(make):
    device = make()
    write(device, 1, 0, 11)
    write(device, 2, 0, 21)
    answer = write(device, 1, 0, 11)
    assert answer["result"] == host.OLDER_SESSION
    assert answer["current"] == 2
    assert device.counters["REQUESTS_STALE"] == 1
    assert mark(device) == 21


def check_session_wraps(make):
    device = make()
    write(device, 0xFFFFFFFF, 3, 11)
    answer = write(device, 0x00000000, 0, 12)
    assert answer["result"] == host.EXECUTED and answer["flags"] == host.OPENED
    answer = write(device, 0xFFFFFFFF, 4, 13)
    assert answer["result"] == host.OLDER_SESSION
    assert mark(device) == 12


def check_sequence_wraps(make):
    device = make()
    write(device, 1, 0xFFFF, 11)
    answer = write(device, 1, 0x0000, 12)
    assert answer["result"] == host.EXECUTED and answer["flags"] == 0
    answer = write(device, 1, 0xFFFF, 11)
    assert answer["result"] == host.STALE
    assert mark(device) == 12


def check_sequence_window(make):
    device = make()
    write(device, 1, 0x1000, 11)
    answer = write(device, 1, 0x1000 + 0x8001, 12)
    assert answer["result"] == host.STALE
    answer = write(device, 1, 0x1000 + 0x7FFF, 13)
    assert answer["result"] == host.EXECUTED
    assert mark(device) == 13


def check_half_range_is_not_newer(make):
    device = make()
    write(device, 0x10, 0x10, 11)
    assert write(device, 0x10, 0x8010, 12)["result"] == host.STALE
    assert write(device, 0x80000010, 0, 13)["result"] == host.OLDER_SESSION
    assert mark(device) == 11


RULES = [check_first_request_opens, check_newer_session_executes_reused_sequence,
         check_repeat_is_replayed, check_newer_sequence_executes, check_older_sequence_is_stale,
         check_older_session_is_refused, check_session_wraps, check_sequence_wraps,
         check_sequence_window, check_half_range_is_not_newer]


@pytest.mark.parametrize("rule", RULES, ids=lambda rule: rule.__name__[6:])
def test_rule(rule):
    rule(Device)


# wrong rules, each of which a rule test above must catch

class PlainOrder(Device):
    newer = staticmethod(lambda a, b, bits: a > b)


class AnySessionOpens(Device):
    def classify(self, session, sequence):
        if self.session is not None and session != self.session:
            return "open"
        return Device.classify(self, session, sequence)


class NoSessionCheck(Device):
    def classify(self, session, sequence):
        if self.session is None:
            return "open"
        return Device.classify(self, self.session, sequence)


class ReplayExecutes(Device):
    def classify(self, session, sequence):
        outcome = Device.classify(self, session, sequence)
        return "execute" if outcome == "replay" else outcome


class ReplayWithoutFlag(Device):
    def replayed(self):
        return self.cache


class StaleExecutes(Device):
    def classify(self, session, sequence):
        outcome = Device.classify(self, session, sequence)
        return "execute" if outcome == "stale" else outcome


class HalfRangeNewer(Device):
    newer = staticmethod(lambda a, b, bits: 1 <= (a - b) % (1 << bits) <= 1 << (bits - 1))


class StaleNotCounted(Device):
    def count(self, name):
        if name != "REQUESTS_STALE":
            Device.count(self, name)


class OwnSessionInRefusal(Device):
    def respond(self, session, sequence, body, flags):
        answer = Device.respond(self, session, sequence, body, flags)
        return answer[:10] + host.be(session, 4) + answer[14:]


class OpenWithoutFlag(Device):
    def respond(self, session, sequence, body, flags):
        return Device.respond(self, session, sequence, body, flags & ~host.OPENED)


class OnlyEqualSequence(Device):
    def classify(self, session, sequence):
        outcome = Device.classify(self, session, sequence)
        return "stale" if outcome == "execute" else outcome


MUTANTS = [
    (OpenWithoutFlag, [check_first_request_opens, check_newer_session_executes_reused_sequence]),
    (OnlyEqualSequence, [check_newer_sequence_executes, check_sequence_wraps]),
    (PlainOrder, [check_session_wraps, check_sequence_wraps, check_sequence_window]),
    (AnySessionOpens, [check_older_session_is_refused, check_session_wraps]),
    (NoSessionCheck, [check_newer_session_executes_reused_sequence, check_older_session_is_refused]),
    (ReplayExecutes, [check_repeat_is_replayed]),
    (ReplayWithoutFlag, [check_repeat_is_replayed]),
    (StaleExecutes, [check_older_sequence_is_stale, check_sequence_wraps]),
    (HalfRangeNewer, [check_half_range_is_not_newer]),
    (StaleNotCounted, [check_older_sequence_is_stale, check_older_session_is_refused]),
    (OwnSessionInRefusal, [check_older_session_is_refused]),
]


def test_every_rule_has_a_wrong_variant():
    assert {rule for _, rules in MUTANTS for rule in rules} == set(RULES)


@pytest.mark.parametrize("mutant, rules", MUTANTS, ids=[m.__name__ for m, _ in MUTANTS])
def test_wrong_rule_is_caught(mutant, rules):
    for rule in rules:
        with pytest.raises(AssertionError):
            rule(mutant)


# frames and registers

def test_fcs_of_known_frame():
    assert host.fcs(b"123456789") == (0xCBF43926).to_bytes(4, "little")


def test_request_layout():
    payload = host.register_request(0x01020304, 0x0506, [(1, 0x0004, 0xABCD)])
    assert payload.hex() == "10010102030405060100" + "010000040000abcd"
    payload = host.capture_request(1, 2, 0x123456789A, 1000, 0xFFF)
    assert len(payload) == 22
    assert payload[8:16] == bytes.fromhex("000000123456789a")


def test_response_layout_and_padding():
    device = Device()
    answer = device.receive(host.ethernet(device.device_mac, HOST,
                                          host.register_request(1, 0, [(0, 0x007F, 0)])))
    assert len(answer) == 14 + 24 + 22
    assert answer[:12] == host.be(HOST, 6) + host.be(host.PARAMETERS["DEVICE_MAC"], 6)
    parsed = host.parse_response(answer)
    assert parsed["operations"] == [(0, 0, 0x007F, 0x504C4301)]


def test_register_rules():
    device = Device()
    answer = send(device, 1, 0, [(1, 0x0004, 0xFFFFFFFF), (0, 0x0004, 0), (1, 0x0030, 5),
                                 (0, 0x000B, 0), (1, 0x000B, 9), (1, 0x0005, 0x12), (0, 0x0005, 0)])
    assert answer["operations"] == [(1, 0, 4, 0xFFF), (0, 0, 4, 0xFFF), (1, 2, 0x30, 0x07),
                                    (0, 1, 0xB, 0), (1, 1, 0xB, 0), (1, 0, 5, 2), (0, 0, 5, 2)]


def test_busy_command_is_ignored():
    device = Device()
    answer = send(device, 1, 0, [(1, 0x0024, 0x1800012), (1, 0x0024, 0x0800034)])
    assert [item[1] for item in answer["operations"]] == [host.DONE, host.BUSY]
    assert answer["operations"][1][3] == 0x1800012
    assert device.events["spi"] == [0x1800012]


def test_wide_status_holds_upper_word():
    device = Device()
    device.set_status("tick_count", 0x1234_0000_0005)
    send(device, 1, 0, [(0, 0x0034, 0)])
    device.set_status("tick_count", 0x5678_0000_0009)
    answer = send(device, 1, 1, [(0, 0x0035, 0), (0, 0x0034, 0), (0, 0x0035, 0)])
    assert [item[3] for item in answer["operations"]] == [0x1234, 9, 0x5678]


def test_discarded_requests_are_counted():
    device = Device()
    for count in (0, 17):
        payload = host.register_request(1, 0, [(0, 0x7F, 0)], count=count)
        assert device.receive(host.ethernet(device.device_mac, HOST, payload)) is None
    other = host.ethernet(0x020000000099, HOST, host.register_request(1, 0, [(0, 0x7F, 0)]))
    assert device.receive(other) is None
    assert device.counters["RX_DISCARDED"] == 3
    assert device.session is None
    broadcast = host.ethernet(host.BROADCAST, HOST, host.register_request(1, 0, [(0, 0x7F, 0)]))
    assert device.receive(broadcast) is not None


def test_adc_losses_count_falling_live_bits():
    device = Device()
    device.set_status("adc_live", 0b110)
    device.set_status("adc_live", 0b111)
    device.set_status("adc_live", 0b010)
    assert [device.counters["ADC%d_LOSSES" % a] for a in range(3)] == [2, 0, 1]


def test_loss_before_a_board_reset_is_cleared():
    scenario = host.Scenario({"steps": []})
    scenario.step({"status_then_reset": {"adc_live": 0b110}, "edges": 1, "ns": 100})
    assert scenario.lines == ["status_then_reset adc_live 6 1 100"]
    assert scenario.device.counters["ADC0_LOSSES"] == 0
    scenario.step({"status": {"adc_live": 0b111}})
    scenario.step({"status": {"adc_live": 0b110}})
    assert scenario.device.counters["ADC0_LOSSES"] == 1
    with pytest.raises(ValueError):
        scenario.step({"status_then_reset": {"adc_live": 7, "all_lost": 0}})


# mac address pairs and the threshold floor

def test_mac_address_changes_on_the_second_word():
    device = Device()
    old = host.PARAMETERS["HOST_MAC"]
    answer = send(device, 1, 0, [(1, 0x000D, 0x0200), (0, 0x000D, 0), (0, 0x000C, 0)])
    assert [item[3] for item in answer["operations"]] == [0x0200, 0x0200, old & 0xFFFFFFFF]
    assert device.host_mac == old
    send(device, 1, 1, [(1, 0x000C, 0xAA01)])
    assert device.host_mac == 0x02000000AA01


def test_mac_address_pairs_in_either_order():
    device = Device()
    send(device, 1, 0, [(1, 0x000E, 0x0777), (1, 0x000F, 0x0200)])
    assert device.device_mac == 0x020000000777
    answer = send(device, 1, 1, [(1, 0x000E, 0x0778), (0, 0x000E, 0)])
    assert answer["operations"][1][3] == 0x0778
    assert device.device_mac == 0x020000000777
    send(device, 1, 2, [(1, 0x000E, 0x0779), (1, 0x000F, 0x0200)])
    assert device.device_mac == 0x020000000779


def test_blank_t_min_stored_as_written():
    device = Device()
    values = [0, 1, 2, 3, 4, 200, 0xFFF, 0x1000, 0x1000 + 3]
    answer = send(device, 1, 0, [(1, 0x0012, value) for value in values])
    assert [item[3] for item in answer["operations"]] == [0, 1, 2, 3, 4, 200, 0xFFF, 0, 3]
    assert device.config[0x0012] == 3
