"""scripts/late_cone.py on small netlists written here: it lists a good cone and stops on bad ones."""
import os
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, 'scripts', 'late_cone.py')
SUM = r'\core.boundary.recursion.diagonal_sum[{}] '


def netlist(skip_bit=None, tie_leaf=False):
    """26 sum bits, each the XOR of a held-value register and a buffered increment register;
    bit 0 also reads the new round_enable flop."""
    lines = ['module abf (clk);', '  input clk;']
    for bit in range(26):
        lines.append(f'  sg13g2_dfrbpq_1 \\core.boundary.held_value[{bit}]  (.CLK(clk), .D(d{bit}), '
                     f'.Q(held{bit}), .RESET_B(clk));')
        lines.append(f'  sg13g2_dfrbpq_1 \\core.boundary.recursion.diagonal_increment[{bit}]  (.CLK(clk), '
                     f'.D(e{bit}), .Q(inc{bit}), .RESET_B(clk));')
        lines.append(f'  sg13g2_buf_1 _1{bit:02d}_ (.A(inc{bit}), .X(buffered{bit}));')
        if bit == skip_bit:
            continue
        if bit == 0:
            lines.append('  sg13g2_xor3_1 _200_ (.A(held0), .B(buffered0), .C(round), .X(' + SUM.format(0) + '));')
        else:
            lines.append(f'  sg13g2_xor2_1 _2{bit:02d}_ (.A(held{bit}), .B(buffered{bit}), .X({SUM.format(bit)}));')
    lines.append('  sg13g2_dfrbpq_1 \\core.sequencer.round_enable  (.CLK(clk), .D(r), .Q(round), .RESET_B(clk));')
    if tie_leaf:
        lines = [line.replace('.Q(held7)', '.Q(unused7)') for line in lines]
        lines.append('  sg13g2_tiehi _300_ (.L_HI(held7));')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def run(tmp_path, text):
    source = tmp_path / 'synth.v'
    source.write_text(text)
    output = tmp_path / 'cone.tcl'
    result = subprocess.run([sys.executable, SCRIPT, str(source), str(output)], capture_output=True, text=True)
    return result, output


def test_good_cone(tmp_path):
    result, output = run(tmp_path, netlist())
    assert result.returncode == 0, result.stderr
    cells = [line for line in output.read_text().splitlines() if line.startswith('cell ')]
    assert len(cells) == 52
    text = output.read_text()
    assert 'reg:core.boundary.held_value[3]' in text
    assert 'round_enable' in text
    assert 'out:25' in text


@pytest.mark.parametrize('bad', ['missing_bit', 'tie_leaf'])
def test_bad_cone_fails(tmp_path, bad):
    text = netlist(skip_bit=5) if bad == 'missing_bit' else netlist(tie_leaf=True)
    result, output = run(tmp_path, text)
    assert result.returncode != 0
    expected = {'missing_bit': 'no driver of core.boundary.recursion.diagonal_sum[5]',
                'tie_leaf': 'the cone reads a tie cell'}[bad]
    assert f'LATE CONE FAIL: {expected}' in result.stderr, result.stderr
    assert not output.exists()
