"""The late stage's rounding correction: its bench (tests/cases/late_rounding_tb.sv) passes on
flow/late_rounding.sv and fails with one bit of the correction flipped, and
scripts/late_rounding.py lists a good netlist and stops on bad ones."""
import os
import shutil
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, 'scripts', 'late_rounding.py')
BENCH = os.path.join(REPO, 'tests', 'cases', 'late_rounding_tb.sv')
MODULE = os.path.join(REPO, 'flow', 'late_rounding.sv')


def bench(tmp_path, defines=()):
    if shutil.which('iverilog') is None:
        pytest.fail('iverilog is not installed')
    binary = tmp_path / 'bench.vvp'
    subprocess.run(['iverilog', '-g2012', *[f'-D{d}' for d in defines], '-o', str(binary), BENCH, MODULE],
                   check=True, capture_output=True, text=True)
    return subprocess.run(['vvp', '-n', str(binary)], capture_output=True, text=True, timeout=300).stdout


def test_bench_passes(tmp_path):
    output = bench(tmp_path)
    assert 'LATE ROUNDING PASS' in output, output


def test_bench_fails_on_a_flipped_bit(tmp_path):
    output = bench(tmp_path, ['FAULT_BIT=25'])
    assert 'LATE ROUNDING FAIL' in output, output
    assert 'LATE ROUNDING PASS' not in output


def netlist(drop_flip=None, assign=False, tie=False, unknown_port=False):
    """Each flip bit the NAND of a held-value bit and an increment bit through an inner net,
    bit 0 also with round_enable and forget_enable."""
    lines = ['module abf_late_rounding(held_value, increment, select_0, select_1, forget_enable, round_enable, flip);',
             '  input [25:0] held_value;', '  input [23:0] increment;', '  input [1:0] select_0;',
             '  input [1:0] select_1;', '  input forget_enable;', '  input round_enable;', '  output [25:0] flip;']
    for bit in range(26):
        lines.append(f'  sg13g2_nand2_1 _{100 + bit}_ (.A(held_value[{bit}]), .B(increment[{bit % 24}]), .Y(_{200 + bit}_));')
        if bit == drop_flip:
            continue
        source = 'select_1[1]' if bit == 1 else ('forget_enable' if bit == 0 else 'select_0[0]')
        lines.append(f'  sg13g2_and2_1 _{300 + bit}_ (.A(_{200 + bit}_), .B({source}), .X(flip[{bit}]));')
    lines.append('  sg13g2_buf_1 _400_ (.A(round_enable), .X(_401_));')
    lines.append('  sg13g2_nand2_1 _402_ (.A(_401_), .B(_200_), .Y(_403_));')
    if assign:
        lines.append('  assign _404_ = _403_;')
    if tie:
        lines.append('  sg13g2_tiehi _405_ (.L_HI(_406_));')
    if unknown_port:
        lines.append('  sg13g2_inv_1 _407_ (.A(scan_en), .Y(_408_));')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def run(tmp_path, text):
    source = tmp_path / 'late_rounding.v'
    source.write_text(text)
    output = tmp_path / 'late_rounding.tcl'
    result = subprocess.run([sys.executable, SCRIPT, str(source), str(output)], capture_output=True, text=True)
    return result, output


def test_good_netlist(tmp_path):
    result, output = run(tmp_path, netlist())
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    cells = [line for line in text.splitlines() if line.startswith('cell ')]
    assert len(cells) == 54
    for token in ['reg:core.boundary.held_value[3]', 'reg:core.boundary.recursion.diagonal_increment[23]',
                  'reg:core.boundary.shift_copy[1].select_register.q[1]', 'reg:core.boundary.real_operation',
                  'round_enable', 'out:25']:
        assert token in text, token


@pytest.mark.parametrize('bad, expected', [
    ('drop_flip', 'no cell drives flip[7]'),
    ('assign', 'the netlist has an assign'),
    ('tie', 'the correction reads a tie cell'),
    ('unknown_port', 'net scan_en of _407_ is neither a known port nor an inner net'),
])
def test_bad_netlist_fails(tmp_path, bad, expected):
    text = netlist(**{bad: 7 if bad == 'drop_flip' else True})
    result, output = run(tmp_path, text)
    assert result.returncode != 0
    assert f'LATE ROUNDING FAIL: {expected}' in result.stderr, result.stderr
    assert not output.exists()
