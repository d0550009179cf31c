import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import restore_dates


def write(path, text, mtime_ns):
    path.write_text(text)
    os.utime(path, ns=(mtime_ns, mtime_ns))


def test_unchanged_content_gets_its_first_date(tmp_path):
    record = tmp_path / "build" / "dates.json"
    source = tmp_path / "a.sv"
    write(source, "module a; endmodule\n", 1_000_000_000)
    restore_dates.restore(tmp_path, record, [source])

    write(source, "module a; endmodule\n", 9_000_000_000)
    restored = restore_dates.restore(tmp_path, record, [source])

    assert restored == 1
    assert source.stat().st_mtime_ns == 1_000_000_000


def test_changed_content_keeps_its_new_date(tmp_path):
    record = tmp_path / "build" / "dates.json"
    source = tmp_path / "a.sv"
    write(source, "module a; endmodule\n", 1_000_000_000)
    restore_dates.restore(tmp_path, record, [source])

    write(source, "module a(input x); endmodule\n", 9_000_000_000)
    restored = restore_dates.restore(tmp_path, record, [source])

    assert restored == 0
    assert source.stat().st_mtime_ns == 9_000_000_000
    write(source, "module a(input x); endmodule\n", 12_000_000_000)
    restore_dates.restore(tmp_path, record, [source])
    assert source.stat().st_mtime_ns == 9_000_000_000
