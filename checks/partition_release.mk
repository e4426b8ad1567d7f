# PARTITION OF RELEASE 1.1
# The top of release 1.3 is rebuilt on release 1.1's partition, whose
# sources are frozen. checks/partition_1_1.sha256 holds the hashes of that
# partition's database and views, and checks/partition_1_1_gds.digest the
# digest of its GDS without the streamer's dates (checks/gds_digest.py), both
# from the release 1.1 build. check-partition-release fails unless the
# build's partition is exactly that one. The bad inputs flip one hash and
# one byte of the GDS's geometry.
PARTITION_RELEASE_DIR := $(BUILD)/partition_release

.PHONY: check-partition-release check-partition-release-bad
check-partition-release:
	cd $(BUILD) && sha256sum --strict -c $(abspath checks/partition_1_1.sha256)
	cd $(BUILD) && python3 $(abspath checks/gds_digest.py) eca_port/6_final.gds | cmp - $(abspath checks/partition_1_1_gds.digest)

check-partition-release-bad:
	mkdir -p $(PARTITION_RELEASE_DIR)/eca_port
	awk 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	  checks/partition_1_1.sha256 > $(PARTITION_RELEASE_DIR)/bad.sha256
	! (cd $(BUILD) && sha256sum --strict -c $(abspath $(PARTITION_RELEASE_DIR))/bad.sha256)
	cp $(BUILD)/eca_port/6_final.gds $(PARTITION_RELEASE_DIR)/eca_port/6_final.gds
	python3 -c "import sys; f = open(sys.argv[1], 'r+b'); f.seek(20000000); byte = f.read(1); f.seek(20000000); \
	  f.write(bytes([byte[0] ^ 1]))" $(PARTITION_RELEASE_DIR)/eca_port/6_final.gds
	cd $(PARTITION_RELEASE_DIR) && python3 $(abspath checks/gds_digest.py) eca_port/6_final.gds > digest.txt
	! cmp -s $(PARTITION_RELEASE_DIR)/digest.txt checks/partition_1_1_gds.digest
