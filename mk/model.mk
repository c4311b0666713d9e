include model/model.mk
