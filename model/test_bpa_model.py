import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bpa_model import (CHIRPS, COMMIT, CTRL, DCOL, R0, SCROLL, WINDOW, Y0, BpaModel, Geometry,
                       StimulusError, SIN_TABLE, magnitude, mismatches, pack_chirp, pack_pixel,
                       pixel_address, pixel_row, read_expected, rotate, run_case, sat16, slot_column)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def test_magnitude():
    assert magnitude(pack_pixel(3, 4)) == 5
    assert magnitude(pack_pixel(1, 1)) == 1
    assert magnitude(pack_pixel(-32768, -32768)) == 46340
    assert magnitude(pack_pixel(0, 0)) == 0


def test_rotation_table():
    assert len(SIN_TABLE) == 257
    assert SIN_TABLE[0] == 0
    assert SIN_TABLE[128] == 23170
    assert SIN_TABLE[256] == 32767
    assert rotate(1000, 0, 0) == (1000, 0)
    assert rotate(1000, 0, 16384) == (0, 1000)
    assert rotate(1000, 0, 32768) == (-1000, 0)
    assert rotate(1000, 0, 49152) == (0, -1000)
    assert rotate(-32768, -32768, 8192) == (0, -32768)


def test_saturation():
    assert sat16(32767 + 200) == 32767
    assert sat16(-32768 - 1) == -32768
    assert sat16(sat16(32700 + 200) - 200) == 32567
    assert sat16(sat16(32700 - 200) + 200) == 32700


def test_row():
    geometry = Geometry(r0=5, y0=0, pitch=0, dcol=0x100)
    assert pixel_row(geometry, 0, 3 << 8, 0) == 4
    assert pixel_row(Geometry(r0=5, y0=1, dcol=0x100), 0, 3 << 8, 0) == 3
    assert pixel_row(Geometry(r0=5, y0=0, pitch=1, dcol=0x100), 0, 3 << 8, 0) == 2
    assert pixel_row(Geometry(r0=2, y0=0, dcol=0x100), 0, 3 << 8, 0) is None
    assert pixel_row(Geometry(r0=64, y0=0, dcol=0x100), 10, 10 << 8, 10) == 74
    assert pixel_row(Geometry(r0=64, y0=0, dcol=0x100), 0, 128 << 8, 500) is None


def test_ring():
    assert pixel_address(5, 6) == (1, 2, 33)
    assert slot_column(10, 1, 1) == 69
    assert slot_column(10, 2, 2) == 10


def one_pixel_model():
    model = BpaModel()
    for address, value in ((R0, 5), (Y0, 0), (DCOL, 0x100), (WINDOW, 4 << 16)):
        model.write_register(address, value)
    model.write_register(COMMIT, 0)
    model.write_register(CTRL, 1)
    samples = [(0, 0)] * 512
    samples[0] = (3000, 4000)
    model.stream(pack_chirp(3 << 8, 7, samples))
    return model


def test_pixel_row_readout():
    model = one_pixel_model()
    assert model.pixel(0, 4) == (3000, 4000)
    model.write_register(SCROLL, 1)
    model.stream(pack_chirp(3 << 8, 8, [(0, 0)] * 512))
    assert model.pixel(0, 4) == (0, 0)
    expected = [(0, 0)] * 64
    expected[2] = (5000, 0)
    expected[63] = (0, 1)
    assert mismatches(model.output, expected) == []


def test_wrong_value_fails():
    model = one_pixel_model()
    model.scroll()
    model.stream(pack_chirp(3 << 8, 8, [(0, 0)] * 512))
    wrong = list(model.output)
    wrong[2] = (5001, 0)
    assert mismatches(model.output, wrong) == ["word 2: 00001388 0 expected 00001389 0"]
    assert mismatches(model.output, wrong[:-1]) != []


def test_drop():
    model = one_pixel_model()
    beats = pack_chirp(3 << 8, 9, [(100, 100)] * 512)
    model.stream(beats[:100] + [(beats[100][0], 0, 1)])
    assert model.read_register(CHIRPS) == (1 << 16) | 1
    assert model.pixel(0, 4) == (3000, 4000)
    try:
        BpaModel().stream(beats)
    except StimulusError:
        pass
    else:
        raise AssertionError("a chirp while CTRL.ENABLE is low was accepted")


def test_cases_match_expected():
    names = sorted(name[:-5] for name in os.listdir(CASES) if name.endswith(".json"))
    assert names, "no stimulus cases found"
    import json
    for name in names:
        with open(os.path.join(CASES, name + ".json")) as handle:
            model, _ = run_case(json.load(handle))
        expected = read_expected(os.path.join(CASES, name + ".expected"))
        assert expected, name
        assert mismatches(model.output, expected) == [], name


if __name__ == "__main__":
    tests = [value for key, value in sorted(globals().items()) if key.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
