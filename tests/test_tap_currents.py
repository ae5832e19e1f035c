import shutil
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))

import tap_currents

CASE = Path(__file__).parent / "cases" / "tap_currents"


def run(case, *extra):
    return tap_currents.main(["--config", str(case / "config.toml"), "--lef", str(case / "tech.lef"),
                              "--window", f"walk={case / 'walk'}", "--run", "case", *extra])


def edit(case, name, old, new):
    path = case / "walk" / "ir" / name
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


@pytest.fixture
def case(tmp_path):
    shutil.copytree(CASE, tmp_path / "case")
    return tmp_path / "case"


def test_each_tap_gets_the_current_leaving_its_square():
    taps = tap_currents.read_sources(str(CASE / "config.toml"))
    window = tap_currents.read_window("walk", str(CASE / "walk"), taps, 10.0)
    assert window["currents"]["VDD"] == pytest.approx([4.0e-3, 2.0e-3])
    assert window["currents"]["VSS"] == pytest.approx([3.0e-3, 3.0e-3])


def test_cuts_at_the_derated_limit(capsys):
    run(CASE)
    output = capsys.readouterr().out
    assert "tap_currents: VDD 1" in output and "5.000 mA at 1.25 times, 2 of 25 cuts" in output
    assert "2.500 mA at 1.25 times, 1 of 25 cuts" in output
    assert output.count("3.750 mA at 1.25 times, 2 of 25 cuts") == 2
    assert output.rstrip().endswith("tap_currents: pass")


def test_listing_without_a_source_fails(case):
    path = case / "walk" / "ir" / "VDD.current.csv"
    lines = path.read_text().splitlines()
    path.write_text("\n".join(line for line in lines if ",58.7500," not in line and ",63.8400," not in line) + "\n")
    with pytest.raises(SystemExit, match="no node of the listing lies in the 10 um square of VDD tap 2"):
        run(case)


def test_taps_short_of_the_rail_fail(case):
    edit(case, "VSS.current.csv", "TopMetal1,30.0000,35.0000,TopMetal1,30.0000,56.1600,1.000e-03",
         "TopMetal1,30.0000,35.0000,TopMetal1,30.0000,56.1600,0.500e-03")
    with pytest.raises(SystemExit, match="the VSS taps give 5.500 mA, not the 6.000 mA"):
        run(case)


def test_current_inside_a_square_fails(case):
    edit(case, "VDD.current.csv", "TopMetal1,10.0000,8.7500,TopMetal1,10.0000,13.8400,1.000e-12",
         "TopMetal1,10.0000,8.7500,TopMetal1,10.0000,13.8400,1.000e-03")
    with pytest.raises(SystemExit, match="flows inside the square of VDD tap 1"):
        run(case)


def test_unreadable_line_fails(case):
    path = case / "walk" / "ir" / "VDD.current.csv"
    path.write_text(path.read_text() + "TopMetal1,10.0000,30.0000,TopMetal1\n")
    with pytest.raises(SystemExit, match="cannot read line 12"):
        run(case)


def test_lef_without_a_limit_fails(case):
    lef = case / "tech.lef"
    lef.write_text(lef.read_text().replace("  DCCURRENTDENSITY AVERAGE 10 ;\n", ""))
    with pytest.raises(SystemExit, match="does not give TopVia2 a type, width, spacing and average DC limit"):
        run(case)


def test_table_replaces_its_block_only(case):
    doc = case / "notes.rst"
    doc.write_text("Before\n\n.. tap currents 9.9, written by make tap-currents\n\nold table\n\n"
                   ".. end of tap currents 9.9\n\nAfter\n")
    run(case, "--release", "9.9", "--doc", str(doc))
    text = doc.read_text()
    assert "old table" not in text
    assert text.startswith("Before\n") and text.endswith("After\n")
    assert ".. list-table:: VDD, 6.0 mA in the walk window" in text
    with pytest.raises(SystemExit, match="does not hold the lines"):
        run(case, "--release", "9.8", "--doc", str(doc))
