# Murphi models

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_THREADS := 4
MURPHI_TIME_LIMIT := 300
MURPHI_CC := gcc -std=c11 -O2 -mcx16
MURPHI_RUMUR_FLAGS := --threads $(MURPHI_THREADS) --deadlock-detection stuck \
	--colour off --quiet

# Seeded faults and the error each must raise
zce_protocol_FAULTS := 1 2 3 4 5 6
zce_protocol_FAULT_1 := credits are conserved
zce_protocol_FAULT_2 := credits are conserved
zce_protocol_FAULT_3 := credits are conserved
zce_protocol_FAULT_4 := tlast out of write-pointer order
zce_protocol_FAULT_5 := block starts before an older block of its zone
zce_protocol_FAULT_6 := block starts before an older block of its zone

zce_serializer_FAULTS := 1 2 3 4 5 6
zce_serializer_FAULT_1 := grant differs from the sequential reference
zce_serializer_FAULT_2 := grant differs from the sequential reference
zce_serializer_FAULT_3 := R2 has no table data for a valid zone
zce_serializer_FAULT_4 := R2 has no table data for a valid zone
zce_serializer_FAULT_5 := R2 has no table data for a valid zone
zce_serializer_FAULT_6 := granted range differs from the sequential reference

define murphi_newline


endef

# Build and run one verifier. Fault 0 is the design itself and must pass.
# Any other fault must stop with its own error, and a time-out fails both.
define murphi_run
@set -e; \
name=$(if $(filter 0,$(2)),$(1),$(1)_fault$(2)); \
source=$(MURPHI_BUILD)/$$name.m; \
echo "model: $$name: generating the verifier"; \
sed 's/^  FAULT : 0;$$/  FAULT : $(2);/' $(MURPHI_DIR)/$(1).m > $$source; \
grep -q '^  FAULT : $(2);$$' $$source \
	|| { echo "model: $$name: FAIL, no FAULT constant in $(1).m"; exit 1; }; \
rumur $(MURPHI_RUMUR_FLAGS) --output $(MURPHI_BUILD)/$$name.c $$source; \
$(MURPHI_CC) -o $(MURPHI_BUILD)/$$name $(MURPHI_BUILD)/$$name.c -lpthread; \
echo "model: $$name: checking, limit $(MURPHI_TIME_LIMIT) s"; \
status=0; \
timeout $(MURPHI_TIME_LIMIT) $(MURPHI_BUILD)/$$name \
	> $(MURPHI_BUILD)/$$name.log 2>&1 || status=$$?; \
result=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MURPHI_BUILD)/$$name.log \
	| sed 's/^[[:space:]]*//' || true); \
if [ $$status -eq 124 ]; then \
	echo "model: $$name: FAIL, timed out"; exit 1; \
fi; \
if [ $(2) -eq 0 ]; then \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MURPHI_BUILD)/$$name.log; then \
		echo "model: $$name: pass, $$result"; \
	else \
		echo "model: $$name: FAIL, exit status $$status"; \
		grep -A 3 'error trace' $(MURPHI_BUILD)/$$name.log || true; \
		grep 'not hit' $(MURPHI_BUILD)/$$name.log || true; \
		exit 1; \
	fi; \
else \
	if [ $$status -eq 1 ] && grep -qF -- '$($(1)_FAULT_$(2))' $(MURPHI_BUILD)/$$name.log; then \
		echo "model: $$name: fails as it must ($($(1)_FAULT_$(2))), $$result"; \
	else \
		echo "model: $$name: FAIL, exit status $$status without '$($(1)_FAULT_$(2))'"; \
		grep -A 3 'error trace' $(MURPHI_BUILD)/$$name.log || true; \
		exit 1; \
	fi; \
fi
endef

.PHONY: model
model:
	@command -v rumur > /dev/null \
		|| { echo "model: FAIL, rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	$(call murphi_run,zce_protocol,0)
	$(foreach fault,$(zce_protocol_FAULTS),$(call murphi_run,zce_protocol,$(fault))$(murphi_newline))
	$(call murphi_run,zce_serializer,0)
	$(foreach fault,$(zce_serializer_FAULTS),$(call murphi_run,zce_serializer,$(fault))$(murphi_newline))
	@echo "model: all models pass and every seeded fault is caught"
