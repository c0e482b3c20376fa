# Hand-off pin check tests

import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts",
                      "check_handoff_pins.py")

NETLIST = """module blk (clk,
    ready,
    data,
    scan_out);
 input clk;
 output ready;
 input [3:0] data;
 output [1:0] scan_out;

 wire _01_;
 BUFx2_ASAP7_75t_R u_buf (.A(clk),
    .Y(_01_));
endmodule
"""

LEF = """VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END ready
{data_pins}
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
  END scan_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END blk
END LIBRARY
"""

LIBERTY = """library (blk_slow) {
  time_unit : "1ps";
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("blk") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        cell_rise(scalar) {
          values("10.0");
        }
      }
    }
    bus("data") {
      bus_type : data;
      direction : input;
      pin("data[3]") {
        direction : {data3_direction};
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
    }
  }
}
"""


def data_pins(count):
    return "\n".join(f"  PIN data[{bit}]\n    DIRECTION INPUT ;\n  END data[{bit}]" for bit in range(count))


def run_check(tmp_path, netlist=NETLIST, lef_bits=4, data3_direction="input"):
    (tmp_path / "blk.v").write_text(netlist)
    (tmp_path / "blk.lef").write_text(LEF.replace("{data_pins}", data_pins(lef_bits)))
    (tmp_path / "blk_slow.lib").write_text(LIBERTY.replace("{data3_direction}", data3_direction))
    command = [sys.executable, SCRIPT, "--design", "blk", "--netlist", str(tmp_path / "blk.v"),
               "--lef", str(tmp_path / "blk.lef"), "--liberty", str(tmp_path / "blk_slow.lib")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_equal_views_pass(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0
    assert "blk.lef: 8 pins" in result.stdout
    assert "blk_slow.lib: 8 pins" in result.stdout


def test_bus_bit_direction_fails(tmp_path):
    result = run_check(tmp_path, data3_direction="output")
    assert result.returncode != 0
    assert "data[3] is output, the netlist has input" in result.stdout


def test_missing_lef_pin_fails(tmp_path):
    result = run_check(tmp_path, lef_bits=3)
    assert result.returncode != 0
    assert "blk.lef: 1 differences" in result.stdout
    assert "data[3] missing" in result.stdout


def test_extra_netlist_port_fails(tmp_path):
    netlist = NETLIST.replace(" input clk;", " input clk;\n input scan_en;").replace("(clk,", "(clk,\n    scan_en,")
    result = run_check(tmp_path, netlist=netlist)
    assert result.returncode != 0
    assert "scan_en missing" in result.stdout


def test_unreadable_liberty_fails(tmp_path):
    result = run_check(tmp_path, data3_direction="input; } } }")
    assert result.returncode != 0
