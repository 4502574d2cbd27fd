.PHONY: model
model:
	sh model/murphi/check.sh build/murphi
