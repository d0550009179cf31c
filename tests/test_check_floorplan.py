import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "flow" / "cpr_tributary" / "config.mk"
PLACED = ROOT / "build" / "cpr_tributary" / "3_3_place_gp.odb"


def run_check(config, database):
    command = [
        "openroad", "-no_init", "-no_splash", "-exit", "-python",
        str(ROOT / "scripts" / "check_floorplan.py"),
        "--config", str(config), "--odb", str(database),
    ]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)


def test_placed_database_exists():
    assert PLACED.is_file(), f"{PLACED} is missing: run make ci-flow first"


def test_wrong_settings_fail(tmp_path):
    settings = CONFIG.read_text()
    settings = re.sub(r"^export MAX_ROUTING_LAYER = .*$", "export MAX_ROUTING_LAYER = M7", settings, flags=re.M)
    settings = re.sub(r"^export MACRO_HALO = .*$", "export MACRO_HALO = 0", settings, flags=re.M)
    wrong = tmp_path / "config.mk"
    wrong.write_text(settings)

    result = run_check(wrong, PLACED)

    assert "NOTE database:" in result.stdout, result.stdout + result.stderr
    assert result.returncode == 1
    assert "FAIL settings.max_routing_layer" in result.stdout
    assert "FAIL settings.halo" in result.stdout


def edited_database(tmp_path, name, edit):
    """Writes the placed database again after the lines of edit, which see
    the database as ``database`` and its block as ``block``."""
    edited = tmp_path / f"{name}.odb"
    script = tmp_path / f"{name}.py"
    script.write_text(
        "import odb, sys\n"
        "database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])\n"
        "block = database.getChip().getBlock()\n"
        + edit
        + "odb.write_db(database, sys.argv[2])\n"
    )
    subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit", "-python", str(script), str(PLACED), str(edited)],
        check=True, capture_output=True, timeout=300,
    )
    return edited


def test_turned_macro_fails(tmp_path):
    turned = edited_database(
        tmp_path, "turned",
        "for inst in block.getInsts():\n"
        "    if inst.getMaster().isBlock() and 'u_stage1_delay' in inst.getName():\n"
        "        inst.setPlacementStatus('PLACED')\n"
        "        inst.setOrient('R0')\n"
        "        inst.setPlacementStatus('LOCKED')\n",
    )

    result = run_check(CONFIG, turned)

    assert "NOTE database:" in result.stdout, result.stdout + result.stderr
    assert result.returncode == 1
    assert "FAIL macro.u_stage1_delay.pins" in result.stdout
    assert "FAIL macro.u_stage2_delay" not in result.stdout


def test_sparse_core_fails(tmp_path):
    # A quarter of the standard cells taken out stands for a core sized far
    # too large: the projected routed utilization falls well under 53%.
    sparse = edited_database(
        tmp_path, "sparse",
        "cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == 'CORE']\n"
        "for inst in cells[::4]:\n"
        "    odb.dbInst.destroy(inst)\n",
    )

    result = run_check(CONFIG, sparse)

    assert "NOTE database:" in result.stdout, result.stdout + result.stderr
    assert result.returncode == 1
    assert "FAIL utilization" in result.stdout
