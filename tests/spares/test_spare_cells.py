import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPTS = ROOT / "scripts"

LEF = """MACRO sg13g2_tielo
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
END sg13g2_tielo
MACRO sg13g2_tiehi
  PIN L_HI
    DIRECTION OUTPUT ;
  END L_HI
END sg13g2_tiehi
MACRO sg13g2_nand2_1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END sg13g2_nand2_1
MACRO sg13g2_sdfrbpq_1
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_sdfrbpq_1
"""

COMPONENTS = """COMPONENTS 5 ;
    - spare_0_tie_high sg13g2_tiehi + PLACED ( 0 0 ) N ;
    - spare_0_tie_low1 sg13g2_tielo + PLACED ( 1920 0 ) N ;
    - spare_0_nand2 sg13g2_nand2_1 + PLACED ( 3840 0 ) N ;
    - spare_0_flop sg13g2_sdfrbpq_1 + PLACED ( 5760 0 ) N ;
    - core_flop sg13g2_sdfrbpq_1 + PLACED ( 30000 0 ) N ;
END COMPONENTS
"""

NETS = """NETS 4 ;
    - spare_0_high ( spare_0_tie_high L_HI ) ( spare_0_flop RESET_B ) + USE SIGNAL ;
    - spare_0_low1 ( spare_0_tie_low1 L_LO ) ( spare_0_nand2 A ) ( spare_0_nand2 B )
      ( spare_0_flop CLK ) ( spare_0_flop D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( core_flop CLK ) + USE CLOCK ;
    - data ( core_flop Q ) ( core_flop D ) + USE SIGNAL ;
END NETS
"""


def check(tmp_path, components, nets):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "block.def").write_text(f"DESIGN block ;\n{components}{nets}END DESIGN\n")
    return subprocess.run([sys.executable, SCRIPTS / "spare_cells.py", tmp_path / "block.def",
                           "--lef", tmp_path / "cells.lef", "--tie-cells", "sg13g2_tielo", "sg13g2_tiehi"],
                          capture_output=True, text=True)


def test_isolated_spares_pass(tmp_path):
    result = check(tmp_path, COMPONENTS, NETS)
    assert result.returncode == 0, result.stdout
    assert "2 cells in 1 clusters" in result.stdout


def test_layout_without_spares_fails(tmp_path):
    components = "\n".join(line for line in COMPONENTS.splitlines() if "spare_" not in line) + "\n"
    nets = "NETS 2 ;\n" + "\n".join(NETS.splitlines()[4:]) + "\n"
    result = check(tmp_path, components, nets)
    assert result.returncode == 1
    assert "none named spare_*" in result.stdout


def test_clocked_spare_flop_fails(tmp_path):
    nets = NETS.replace("( spare_0_flop CLK ) ", "")
    nets = nets.replace("( core_flop CLK )", "( core_flop CLK ) ( spare_0_flop CLK )")
    result = check(tmp_path, COMPONENTS, nets)
    assert result.returncode == 1
    assert "CLK is on clock net clk" in result.stdout


def test_connected_output_fails(tmp_path):
    nets = NETS.replace("( core_flop Q )", "( core_flop Q ) ( spare_0_nand2 Y )")
    result = check(tmp_path, COMPONENTS, nets)
    assert result.returncode == 1
    assert "output Y is connected to data" in result.stdout
