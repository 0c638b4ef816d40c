# One spare NAND gate becomes a NOR gate of the same width, which changes its diffusion, poly and contacts
swap spare_g010_nand0 sg13g2_nor2_1
