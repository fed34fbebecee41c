import json
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import wcb_ref  # noqa: E402

CASES = ROOT / "tests" / "cases"


def raw(header, payload=()):
    return {"raw": {"header": hex(header), "payload": [[hex(data), hex(enables), last] for data, enables, last in payload]}}


def case(steps, **extra):
    body = {"registers": {"enable": 1, "low_water": 0, "timeout": 65535}, "memory": "zero", "steps": steps}
    body.update(extra)
    return wcb_ref.run_case(body)


# header layout

def test_decode_three_dword_write():
    header = wcb_ref.decode_header(0x00000000_00001000_010005FF_40000002)
    assert header.is_write and not header.is_read
    assert (header.fmt, header.type, header.length) == (0b010, 0, 2)
    assert (header.requester, header.tag, header.first_be, header.last_be) == (0x0100, 0x05, 0xF, 0xF)
    assert header.address == 0x1000
    assert header.beats == 1


def test_decode_four_dword_read():
    header = wcb_ref.decode_header(0x34567890_00000012_BEEF22FF_20000004)
    assert header.is_read
    assert header.address == 0x12_3456_7890
    assert (header.requester, header.tag, header.dwords) == (0xBEEF, 0x22, 4)
    assert header.beats == 2


def test_encode_matches_hand_layout():
    assert wcb_ref.request_header("write", 0x1000, 2, 0x0100, 5) == 0x00000000_00001000_010005FF_40000002
    assert wcb_ref.request_header("read", 0x12_3456_7890, 4, 0xBEEF, 0x22) == 0x34567890_00000012_BEEF22FF_20000004


def test_beat_counts():
    assert wcb_ref.decode_header(wcb_ref.request_header("write", 0x1004, 2)).beats == 2
    assert wcb_ref.decode_header(wcb_ref.request_header("write", 0x1000, 64)).beats == 32
    assert wcb_ref.decode_header(wcb_ref.request_header("read", 0x1004, 3)).beats == 2
    assert wcb_ref.decode_header(wcb_ref.request_header("read", 0x1000, 1)).beats == 1
    assert wcb_ref.decode_header(wcb_ref.encode_header(0, 0, 0, 0x1000)).dwords == 1024


def test_payload_enables_follow_the_address():
    payload = wcb_ref.write_payload(0x1004, 2, 0)
    assert [beat[1] for beat in payload] == [0xF0, 0x0F]
    assert [beat[2] for beat in payload] == [False, True]


# hand-computed results

def test_write_then_read_back():
    result = case([
        raw(0x00000000_00001000_010005FF_40000002, [(0x8877665544332211, 0xFF, True)]),
        raw(0x00000000_00001004_0100060F_00000001),
        {"wait": "idle"},
    ])
    assert result["memory"] == {"0x0000001000": "11 22 33 44 55 66 77 88"}
    read = result["reads"][0]
    assert (read["tag"], read["requester"], read["status"]) == (6, "0x0100", ["SC"])
    assert (read["araddr"], read["arlen"]) == ("0x0000001000", 0)
    assert read["data"] == ["-- -- -- -- 55 66 77 88"]
    assert read["ar_within_4_cycles"] is False
    burst = result["bursts"][0]
    assert burst["reason"] == "read tag 6"
    assert burst["bursts"] == [{"awaddr": "0x0000001000",
                                "beats": [{"beat": 0, "wstrb": "0xff", "wdata": "8877665544332211"}]}]


def test_partial_enables_merge_bytes():
    result = case([
        raw(0x00000000_00002000_000000FF_40000002, [(0x1111111111111111, 0x0F, True)]),
        raw(0x00000000_00002000_000000FF_40000002, [(0x2222222222222222, 0x3C, True)]),
        {"flush": True},
    ])
    assert result["memory"] == {"0x0000002000": "11 11 22 22 22 22 00 00"}
    assert result["bursts"][0]["bursts"][0]["beats"] == [{"beat": 0, "wstrb": "0x3f", "wdata": "xxxx222222221111"}]


def test_unsupported_read_completes_with_ur():
    result = case([raw(0x00000000_00003000_0A0109FF_00000000 | 129)])
    assert result["reads"][0]["status"] == ["UR"]
    assert result["reads"][0]["data"] == ["00 00 00 00 00 00 00 00"]
    assert (result["reads"][0]["tag"], result["reads"][0]["requester"]) == (9, "0x0a01")
    assert result["counters"]["unsupported"] == 1


def test_malformed_middle_beat_is_dropped_whole():
    payload = [(0x0101010101010101, 0xFF, False), (0x0202020202020202, 0x0F, False), (0x0303030303030303, 0xFF, True)]
    result = case([raw(0x00000000_00004000_000000FF_40000006, payload)])
    assert result["counters"]["malformed"] == 1
    assert result["memory"] == {}


def test_error_response_drops_the_line():
    result = case([
        raw(0x00000000_00005000_000000FF_40000002, [(0x0505050505050505, 0xFF, True)]),
        {"flush": True},
        {"wait": "idle"},
        raw(0x00000000_00005000_000007FF_00000002),
    ], axi={"write_error_lines": ["0x5000"], "read_error_beats": ["0x5000"]})
    assert result["counters"]["berr"] == [1, 1]
    assert result["counters"]["rerr"] == 1
    assert result["reads"][0]["status"] == ["CA"]
    assert result["reads"][0]["data"] == ["00 00 00 00 00 00 00 00"]


def test_race_allows_either_write():
    result = case([
        raw(0x00000000_00006000_000000FF_40000001, [(0x00000000AAAAAAAA, 0x0F, True)]),
        raw(0x00000000_00006000_000001FF_00000001),
        raw(0x00000000_00006000_000000FF_40000001, [(0x00000000BBBBBBBB, 0x0F, True)]),
        {"wait": "idle"},
    ])
    assert result["reads"][0]["data"] == ["aa/bb aa/bb aa/bb aa/bb -- -- -- --"]
    assert result["memory"] == {"0x0000006000": "bb bb bb bb 00 00 00 00"}


def test_core_reset_may_lose_buffered_bytes():
    result = case([
        raw(0x00000000_00007000_000000FF_40000001, [(0x00000000CCCCCCCC, 0x0F, True)]),
        {"reset": "core"},
    ])
    assert result["memory"] == {"0x0000007000": "00/cc 00/cc 00/cc 00/cc 00 00 00 00"}
    assert result["bursts"] is None


def test_counters_saturate():
    model = wcb_ref.Model()
    for _ in range(0x10005):
        model.count("unsupported")
    assert model.counters["unsupported"] == 0xFFFF


# stored expectations

@pytest.mark.parametrize("path", wcb_ref.case_paths(CASES), ids=lambda path: path.stem)
def test_case_matches_stored_expectation(path):
    expected = wcb_ref.expected_path(path)
    assert expected.exists(), f"run python3 model/wcb_ref.py --generate tests/cases"
    assert wcb_ref.render(wcb_ref.run_case(json.loads(path.read_text()))) == expected.read_text()


def test_check_fails_on_a_changed_expectation(tmp_path):
    source = wcb_ref.case_paths(CASES)[0]
    shutil.copy(source, tmp_path / source.name)
    text = wcb_ref.expected_path(source).read_text()
    wcb_ref.expected_path(tmp_path / source.name).write_text(text.replace('"unsupported": 0', '"unsupported": 1', 1))
    command = [sys.executable, str(ROOT / "model" / "wcb_ref.py"), "--check", str(tmp_path)]
    assert subprocess.run(command, capture_output=True).returncode == 1
    wcb_ref.expected_path(tmp_path / source.name).write_text(text)
    assert subprocess.run(command, capture_output=True).returncode == 0
