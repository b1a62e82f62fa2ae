# reads rtl/, tb/, eco/step_limit.patch, eco/convergence_flag.patch, eco/update_path.patch and eco/design.json;
# writes the revision with the step limit and convergence flag to build/eco/src/ (rtl/, tb/, design.json),
# and its bench vectors to tests/cases/eco/
ECO_SRC := build/eco/src
ECO_PATCHES := eco/step_limit.patch eco/convergence_flag.patch eco/update_path.patch

.PHONY: eco-sources eco-vectors eco-vectors-check

# the base stays as it is; both patches apply in order to a fresh copy, and any reject or fuzz fails
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	$(PYTHON) -c 'import json, sys; base = ["$(ECO_SRC)/" + name for name in json.load(open("design.json"))["files"]]; \
	  eco = json.load(open("eco/design.json"))["files"]; \
	  sys.exit(0 if eco == base else "eco/design.json: its file list is not that of design.json in $(ECO_SRC)")'
	cp eco/design.json $(ECO_SRC)/design.json


eco-vectors:
	$(PYTHON) model/gen_vectors.py --eco

eco-vectors-check:
	$(PYTHON) model/gen_vectors.py --eco --check
