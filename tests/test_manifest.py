# Views manifest tests

import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import manifest  # noqa: E402

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "epd_slice"
*DATE "20:14:58 Saturday December 26, 2026"
*VENDOR "The OpenROAD Project"
*PROGRAM "OpenROAD"
*VERSION "26Q2"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 clk
*2 u_bank0/CLK

*D_NET *1 0.0123
*CONN
*P *1 I
*I *2 I
*CAP
1 *1 0.0061
2 *2 0.0062
*RES
1 *1 *2 1.50
*END
"""
DATE = '*DATE "20:14:58 Saturday December 26, 2026"\n'


def spef_checksums(tmp_path, **texts):
    sums = {}
    for name, text in texts.items():
        path = tmp_path / f"{name}.spef"
        path.write_text(text)
        sums[name] = manifest.checksum(str(path))
    return sums


def gds_record(kind, payload=b""):
    return struct.pack(">HH", len(payload) + 4, kind) + payload


def gds_bytes(year, cell=b"TOP\0"):
    date = struct.pack(">12H", year, 12, 29, 3, 10, 0, year, 12, 29, 3, 10, 0)
    return b"".join([
        gds_record(0x0002, struct.pack(">H", 600)),
        gds_record(0x0102, date),
        gds_record(0x0206, b"EPD\0"),
        gds_record(0x0305, bytes(16)),
        gds_record(0x0502, date),
        gds_record(0x0606, cell),
        gds_record(0x0700),
        gds_record(0x0400),
    ])


# SPEF rule

def test_spef_checksum_leaves_out_date(tmp_path):
    print("checking SPEF checksums with another date and with none")
    sums = spef_checksums(tmp_path, first=SPEF,
                          later=SPEF.replace(DATE, '*DATE "09:03:11 Monday May 4, 2026"\n'),
                          undated=SPEF.replace(DATE, ""))
    assert sums["first"] == sums["later"] == sums["undated"]
    assert manifest.file_digest(str(tmp_path / "first.spef")) != manifest.file_digest(str(tmp_path / "later.spef"))


def test_spef_checksum_sees_other_changes(tmp_path):
    print("checking SPEF checksums with a changed header line and a changed capacitance")
    sums = spef_checksums(tmp_path, first=SPEF,
                          design=SPEF.replace('*DESIGN "epd_slice"', '*DESIGN "epd_engine"'),
                          cap=SPEF.replace("2 *2 0.0062", "2 *2 0.0063"))
    assert len(set(sums.values())) == 3


# GDS rule

def test_gds_checksum_leaves_out_dates(tmp_path):
    print("checking GDS checksums with other dates and another cell name")
    for name, data in (("first", gds_bytes(2025)), ("later", gds_bytes(2026)), ("cell", gds_bytes(2025, b"BOT\0"))):
        (tmp_path / f"{name}.gds").write_bytes(data)
    first, later, cell = (manifest.checksum(str(tmp_path / f"{name}.gds")) for name in ("first", "later", "cell"))
    assert first == later != cell


def test_gds_checksum_matches_gds_compare(tmp_path):
    print("comparing the GDS checksum with the digest that gds_compare.py prints")
    (tmp_path / "first.gds").write_bytes(gds_bytes(2025))
    (tmp_path / "later.gds").write_bytes(gds_bytes(2026))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gds_compare.py"),
                             str(tmp_path / "first.gds"), str(tmp_path / "later.gds")],
                            capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 0
    assert result.stdout.split()[-1] == manifest.checksum(str(tmp_path / "first.gds"))[:16]
