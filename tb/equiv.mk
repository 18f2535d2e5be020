# P = 1 EQUIVALENCE WITH THE RTL FREEZE
.PHONY: equiv-p1

equiv-p1:
	bash scripts/equiv_p1.sh

