ECO_WORK = build/eco
ECO_SRC = $(ECO_WORK)/src
ECO_INPUTS = rtl model tb tests constraints design.json designs
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# Every path that the copy holds is pointed into it, and the spec and flow configuration stay at the root.
# The bench runs from the root and reads tests/cases unless +case_dir says otherwise, so every run is given
# the copy's cases.
define eco_design_script
import json, os, sys

source, target = sys.argv[1:3]

def moved(value):
    if isinstance(value, str) and os.path.exists(os.path.join(source, value)):
        return os.path.join(source, value)
    if isinstance(value, list):
        return [moved(entry) for entry in value]
    if isinstance(value, dict):
        return {key: moved(entry) for key, entry in value.items()}
    return value

def run(plusargs):
    words = plusargs.split()
    if not any(word.startswith("+case_dir=") for word in words):
        words.append("+case_dir=tests/cases")
    return " ".join("+case_dir=" + os.path.join(source, word[10:]) if word.startswith("+case_dir=") else word
                    for word in words)

for name in ["design.json"] + sorted("designs/" + file for file in os.listdir(os.path.join(source, "designs"))):
    with open(os.path.join(source, name)) as handle:
        design = json.load(handle)
    for key, value in design.items():
        if key not in ("top", "macros", "platform"):
            design[key] = moved(value)
    design["bench"]["plusargs"] = [run(entry) for entry in design["bench"]["plusargs"]]
    os.makedirs(os.path.dirname(os.path.join(target, name)), exist_ok=True)
    with open(os.path.join(target, name), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
endef
export eco_design_script

# patched copy of the sources, redone only when the hash of its inputs' content changes. The patches are
# applied without fuzz, so that one whose context has moved fails instead of landing on other lines.
eco-src:
	@set -o pipefail; \
	hash=$$(find $(ECO_INPUTS) $(ECO_PATCHES) flow/eco.mk -type f ! -name '*.pyc' -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -d' ' -f1); \
	if [ -d $(ECO_SRC) ] && [ "$$(cat $(ECO_WORK)/src.hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco-src: inputs unchanged, keeping $(ECO_SRC)"; \
	  exit 0; \
	fi; \
	rm -rf $(ECO_SRC) $(ECO_WORK)/src.hash $(ECO_WORK)/design.json $(ECO_WORK)/designs && \
	mkdir -p $(ECO_SRC) && \
	tar -cf - --exclude=__pycache__ $(ECO_INPUTS) | tar -xf - -C $(ECO_SRC) || exit 1; \
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --silent -d $(ECO_SRC) < $$patch; then \
	    echo "eco-src: FAILED, $$patch does not apply to the sources"; \
	    exit 1; \
	  fi; \
	done; \
	$(PYTHON) -c "$$eco_design_script" $(ECO_SRC) $(ECO_WORK) && \
	echo "$$hash" > $(ECO_WORK)/src.hash && \
	echo "eco-src: $(ECO_SRC) patched"

# bench on the patched sources, both levels
eco-bench: eco-src
	rc=0; \
	signoff run signoff/interlocka_eco.toml --only lock,design,bench --out build/signoff/interlocka_eco.bench || rc=1; \
	signoff run signoff/dfe_engine_eco.toml --only lock,design,bench --out build/signoff/dfe_engine_eco.bench || rc=1; \
	exit $$rc

# cases and property checks of the patched model
eco-model-check: eco-src
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --check && $(PYTHON) model/check_rotation.py && $(PYTHON) model/check_start.py
