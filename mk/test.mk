.PHONY: test
test:
	bash tests/ci.sh
