/spare_etb_14_nor0 (/s/\.A(_04368_)/.A(spare_etb_14_tie0)/
