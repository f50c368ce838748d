# -----------------------------------------------------------------------------
# test_gen_cases.py : determinism of the generated test vectors
# -----------------------------------------------------------------------------

import filecmp
import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent
SCRIPT = HERE / "gen_cases.py"
QUICK_CASES = ("registers", "after_reset", "errors", "stalls")
FILES = ("beats.hex", "pixels.hex", "apb.hex", "blocks.hex")


def generate(directory, cases):
    command = [sys.executable, str(SCRIPT), "--out", str(directory)]
    for case in cases:
        command += ["--case", case]
    subprocess.run(command, check=True, capture_output=True, text=True)


def differences(first, second, cases):
    """Files that differ or are missing between two case trees."""
    result = []
    for case in cases:
        for name in FILES:
            a = pathlib.Path(first) / case / name
            b = pathlib.Path(second) / case / name
            if not a.is_file() or not b.is_file() or not filecmp.cmp(a, b, shallow=False):
                result.append("%s/%s" % (case, name))
    return result


def test_two_runs_are_identical():
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        generate(first, QUICK_CASES)
        generate(second, QUICK_CASES)
        assert differences(first, second, QUICK_CASES) == []


def test_comparison_sees_a_change():
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        generate(first, ("registers",))
        generate(second, ("registers",))
        apb = pathlib.Path(second) / "registers" / "apb.hex"
        lines = apb.read_text().splitlines()
        lines[3] = lines[3][:-1] + ("0" if lines[3][-1] != "0" else "1")
        apb.write_text("\n".join(lines) + "\n")
        assert differences(first, second, ("registers",)) == ["registers/apb.hex"]


def test_committed_cases_match_generator():
    committed = ROOT / "tests" / "cases"
    with tempfile.TemporaryDirectory() as fresh:
        generate(fresh, QUICK_CASES)
        assert differences(fresh, committed, QUICK_CASES) == []


def test_file_format():
    with tempfile.TemporaryDirectory() as directory:
        generate(directory, ("after_reset",))
        case = pathlib.Path(directory) / "after_reset"
        widths = {"beats.hex": 16, "pixels.hex": 13, "apb.hex": 20, "blocks.hex": 8}
        ends = {"beats.hex": "FFFFFFFFFFFFFFFF", "pixels.hex": "1FFFFFFFFFFFFF",
                "blocks.hex": "FFFFFFFF"}
        for name, width in widths.items():
            lines = (case / name).read_text().splitlines()
            assert all(line and all(c in "0123456789ABCDEF" for c in line) for line in lines)
            if name in ends:
                assert lines[-1] == ends[name]
                assert all(len(line) == width for line in lines[:-1])
            else:
                assert all(len(line) == width for line in lines)
                assert lines[-1][6:8] == "FF"
        pixels = (case / "pixels.hex").read_text().splitlines()[:-1]
        blocks = (case / "blocks.hex").read_text().splitlines()[:-1]
        lasts = [index for index, line in enumerate(pixels) if int(line, 16) >> 48]
        counts = [int(line, 16) & 0xFFFF for line in blocks]
        ends_at = [sum(counts[:i + 1]) - 1 for i in range(len(counts))]
        assert lasts == ends_at


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("%s passed" % name)
